# Release 1.5.1: metal-only ECO on release 1.5's routed layout
#
# The interrupt's AOI211 (u_csr._562_) gives irq_reg's next state as not ((A1 and A2) or B or C),
# with A1 and A2 the inverted DONE and ERROR and C the inverted IRQ_EN. A spare AND2 puts the
# inverted START_ERR into A1. DONE's net is taken rather than ERROR's, because ERROR's net climbs
# to M5 in the base, a mask that the change must not touch.
#
# action    instance                   pin       net                    before         reason
untie       spare_c26_and2x2_7         -         -                      -              spare AND2 for the interrupt term, 9.4 um from the AOI211 that it feeds
connect     spare_c26_and2x2_7         A         u_csr._058_            -              DONE flop's inverted output
connect     spare_c26_and2x2_7         B         u_csr._060_            -              START_ERR flop's inverted output
connect     spare_c26_and2x2_7         Y         eco_irq_no_done        -              neither DONE nor START_ERR
connect     u_csr._562_                A1        eco_irq_no_done        u_csr._058_    the interrupt's AOI211 takes START_ERR beside DONE
revision    u_csr.g_rev[0].u_rev_bit   high:low  u_csr._281_            -              ID bit 0 from 1 to 0
revision    u_csr.g_rev[1].u_rev_bit   low:high  u_csr._295_            -              ID bit 1 from 0 to 1
