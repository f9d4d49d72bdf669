Clock delivery of release 1.6
=============================

The integration notes ask the top to deliver both clock ports in phase, and
sign-off drives every input, the clock ports included, with a
BUFx2_ASAP7_75t_R whose input edges come in phase. Up to release 1.5.1 the
two clock pins loaded that driver very differently. The ``clk_core`` pin fed
the tree's BUFx24 root over 78 um of wire (10.69 fF in the Liberty model),
and the ``clk_cfg`` pin fed a BUFx4 beside it (0.57 fF). The driver therefore
put the ``clk_core`` pin 40 ps (SS) and 20 ps (FF) behind the ``clk_cfg``
pin, so sign-off timed the two clocks out of phase at the block's boundary,
and the tree stage padded ``clk_cfg`` to the late ``clk_core``.

From release 1.6 the tree stage puts one BUFx4 beside each clock pin
(flow/cts.tcl, ``clock_port_buffer``), and both trees start behind those
buffers. Both pins carry the same small load, so a driver of one size
delays both clocks alike, and clocks that are in phase at the drivers'
inputs are in phase at the pins.

Runs
----

``before-1.5``
    ``make final`` of commit 0c0424d, the release 1.5 layout, in an empty
    build folder. Its final DEF equals the record run of 1.5 (SHA-256 begins
    4fccf36294e925e5f16c).
``trial-1.6``
    ``make final`` of commit 5b8d386, the first layout with the port buffers.
    Its sign-off run failed port skew (design review G31), and the tree stage
    was changed before the next run.
``record-1.6``
    ``make final`` of commit 28a3476 (final DEF 71fb2847d65e8e124ff3), the
    layout that release 1.6 signs off (runs/release-1.6.rst).

On each, scripts/clock_crossing.tcl (``make clock-crossing``) timed the paths
between the two clocks on the last ECO stage's extracted wires with the
functional sign-off constraints, once a corner and delivery, in a session of
its own. *Constrained* is sign-off's delivery, a BUFx2 on each clock pin with
both clocks in phase at its input. *Pins* takes the driving cell off the two
clock ports, so that both clocks rise together at the pins. Setup is read at
SS and hold at FF, as sign-off reads them; the other corner is given too. The
script fails on a missing input (seen with a missing SPEF), on a delivery or
corner that it does not know and where no path between the clocks is timed.

Results
-------

Arrival is where each clock reaches the first cell behind its pin. Slacks are the
worst of the paths from ``clk_cfg`` into ``clk_core`` (into the core) and from
``clk_core`` into ``clk_cfg`` (into the CSRs), in ps, with the constraints' clock
uncertainties.

=======  ============  =======  =========  =========  =========  =========  =========  =========
Layout   Delivery      Corner   clk_core   clk_cfg    Into the   Into the   Into the   Into the
                                arrival    arrival    core,      core,      CSRs,      CSRs,
                                                      setup      hold       setup      hold
=======  ============  =======  =========  =========  =========  =========  =========  =========
1.5      constrained   SS       42.6       2.2        268.0      58.7       253.6      52.4
1.5      constrained   FF       21.0       1.1        593.6      15.9       560.3      24.8
1.5      pins          SS       5.6        0.0        219.4      117.0      311.8      3.8
1.5      pins          FF       5.9        0.0        576.7      36.0       580.4      8.0
1.6      constrained   SS       2.3        2.4        306.5      92.6       232.1      158.9
1.6      constrained   FF       1.2        1.2        631.7      18.1       538.8      79.5
1.6      pins          SS       0.0        0.0        307.9      94.0       233.4      160.3
1.6      pins          FF       0.0        0.0        632.3      18.7       539.4      80.0
=======  ============  =======  =========  =========  =========  =========  =========  =========

On release 1.5, delivering the clocks in phase at the pins cost the paths
from the CSRs into the core 48.6 ps of setup at SS (268.0 to 219.4 ps, the
start command into ``u_ctrl.start_in``) and the paths from the core into the
CSRs 16.8 ps of hold at FF (24.8 to 8.0 ps, into the read data register
``u_csr.rdata``), and 48.6 ps at SS, where their hold fell to 3.8 ps. Every
slack stayed positive in this report, so releases 1.5 and 1.5.1 meet timing
between the clocks with either delivery, but sign-off had timed the clocks
out of phase at the pins.

On release 1.6 the two deliveries differ by at most 1.4 ps on every path
between the clocks, and the worst slacks are 232.1 ps of setup at SS and
18.1 ps of hold at FF. The worst setup endpoints are the new paths of the
stopped-stream repair: the configuration reset into the ingress's boundary
flag (``u_ingress.boundary``) and the start-beat event into the stopped-tag
flags (``u_csr.stopped_tags``). The trial layout gave the same agreement
(within 1.4 ps) with 286.9 ps and 26.1 ps.

Excerpts
--------

``record-1.6``, FF, constrained::

    clock crossing: constrained clk_core reaches clk_core_port12197/A at 1.2 ps
    clock crossing: constrained clk_cfg  reaches clk_cfg_port12198/A at 1.2 ps
    clock crossing: constrained clk_cfg  to clk_core setup   631.7 ps (u_ingress.boundary$_DFFE_PP_/D), hold    18.1 ps (u_egress.tag[2]$_DFFE_PP_/D)
    clock crossing: constrained clk_core to clk_cfg  setup   538.8 ps (u_csr.stopped_tags[144]$_DFFE_PP_/D), hold    79.5 ps (u_csr.busy$_DFFE_PP_/D)

``before-1.5``, FF, pins::

    clock crossing: pins        clk_core reaches clkbuf_0_clk_core/A at 5.9 ps
    clock crossing: pins        clk_cfg  reaches cfg_balance33108/A at 0.0 ps
    clock crossing: pins        clk_cfg  to clk_core setup   576.7 ps (u_ctrl.start_in$_DFF_P_/D), hold    36.0 ps (u_ctrl.start_in$_DFF_P_/D)
    clock crossing: pins        clk_core to clk_cfg  setup   580.4 ps (u_csr.bresp[1]$_DFFE_PP_/D), hold     8.0 ps (u_csr.rdata[8]$_DFFE_PP_/D)

Not checked
-----------

The script reads the flow's own extraction, not sign-off's. Sign-off's
timing of the constrained delivery is in the record run of release 1.6
(runs/release-1.6.rst). Drivers other than a BUFx2 were not timed; with equal
pin loads any pair of drivers of one size gives both pins one delay.
