# Release 1.5.1: metal-only ECO on release 1.5's routed layout
#
# action    instance                   pin       net                    before         reason
untie       spare_c26_and2x2_7         -         -                      -              spare AND2 for the interrupt term, 9.4 um from the AOI211 that it feeds
connect     spare_c26_and2x2_7         A         u_csr._059_            -              ERROR flop's inverted output
connect     spare_c26_and2x2_7         B         u_csr._060_            -              START_ERR flop's inverted output
connect     spare_c26_and2x2_7         Y         eco_irq_no_error       -              neither ERROR nor START_ERR
connect     u_csr._562_                A2        eco_irq_no_error       u_csr._059_    the interrupt's AOI211 takes START_ERR beside ERROR
revision    u_csr.g_rev[0].u_rev_bit   high:low  u_csr._281_            -              ID bit 0 from 1 to 0
revision    u_csr.g_rev[1].u_rev_bit   low:high  u_csr._295_            -              ID bit 1 from 0 to 1
