First route of the whole top
============================

The LANES = 2 netlist of RTL ``00c1c84f4048`` was taken from synthesis to a
filled and routed layout with the make flow (stages 1 to 16). The clock tree,
global route, detailed route, fill and the ECO were run for the first time on
this design, so most of the record is about congestion. Runs ``route-a`` to
``route-i`` each changed one setting from the one before and were judged at
global route first. runs/runs.csv holds their figures.

Clock tree
----------

Both trees are built together, with the SRAM clock pins taken off the net
first. ``clk_core`` reaches its 14,800 sinks in 367 to 430 ps at the slow
corner by the tree builder's estimate, and ``clk_cfg`` is padded at its root
until its mean arrival matches (389 and 382 ps). Each SRAM then gets a
BUFx6f of its own beside its clock pin, fed from the nearest tree buffer that
leads the registers enough. The leads reached at the fast corner in the
adopted run (route-i) were:

==========  =========  ==========  ==========  ==========  ========  ========  ========
SRAM        u_bank0    u_bank1     u_bank2     u_bank3     u_index   u_stage0  u_stage1
==========  =========  ==========  ==========  ==========  ========  ========  ========
Lead (ps)   32.5       22.6        12.0        5.8         6.0       31.5      29.8
==========  =========  ==========  ==========  ==========  ========  ========  ========

Hanging the pin straight on a tree net, without the buffer, put 25 fF on long
wires and made the leads run from -60 to +37 ps. Four SRAMs lead by less than
the 22 ps the window asks, because no early tree buffer stands near them.

The first version of this step searched the tree through clock gates as well,
and in route-h it hung ``u_bank0`` and ``u_bank1`` on the gated branch of the
descriptor pipe. Sign-off found it as a difference at their clock pins in
``equiv`` and ``rtl``, and the gate-level runs of the final netlist failed
every test. The search now follows buffers alone.

Congestion
----------

The first global route of the LANES = 2 placement, with the settings of the
first placement, stopped with 13 gcell edges short of tracks. The hot spot lay
at the foot of the east channel, and the router reported::

    5476 nets must cross the edge of the area from (127.7, 56.4) to (223.8, 140.4) um,
    but at these settings the router counts 4532 tracks across it

Lowering the layer adjustment to 0.10 let the route finish, but the repairs
after it raised the overflow to 152 edges, and a detailed route of such a
layout stopped after 7 rounds with 6,266 violations, 2,420 of them on M6. Over
the banks M6 is the only free horizontal layer, and the M6 straps took about
14% of its tracks.

=========  ==================================================  ===========  ============  ===============
Run        Change                                              GR edges     GR WNS, hold  Detailed route
                                                               short        (ps)          violations
=========  ==================================================  ===========  ============  ===============
route-a    settings of the first placement                     13           not reached   not run
route-b    layer adjustment 0.10                               152          not reached   not run
route-c    as route-b, placement density 0.55                  205          not reached   not run
route-d    as route-b, middle 8 um of each bank channel free   0            -82, +10      6,266
route-e    channels free, strip 40 um each side, adjustment    1            -42, -15      144 (stopped)
           0.25
route-f    as route-e, M6 straps at 10.8 um                    0            -56, +10      141
route-g    as route-f, hold margin 3 ps                        0            -82, +3       70
route-h    as route-g, cell padding of one site in global      0            -109, +4      0
           placement, edge pins on M3 clear of the M5 straps
route-i    as route-h, SRAM taps kept off gated branches       0            -63, +9       0
=========  ==================================================  ===========  ============  ===============

Three other tries were worse. A strip leaning west (60 um west, 20 um east)
raised the overflow of route-e from 1,434 to 2,029 tracks over 115%, and a
density limit of 40% at the south-east corner of the wall moved the hot spot
of route-f to the foot of the east channel (16 and 50 edges short). Of the 70
violations left in route-g, 49 lay at that corner and 13 were edge pins on M5
shorted to the via stacks that land the M5 straps on the first and last rows.
The padding cleared the corner, and the pins stage now keeps the north and
south pins on M3 and clear of the straps. The adopted settings are those of
route-h, with the clock tree fix of route-i.

Timing
------

Global route timing is far more pessimistic than the routed result. route-f
read -56 ps at global route and +21 ps setup, +10 ps hold after detailed
route with extracted wires. The adopted run read:

================================  ============  ============
Stage of route-i                  Setup (ps)    Hold (ps)
================================  ============  ============
Detailed placement (ideal)        +72.0         +11.7
Clock tree (estimates)            +19.1         +7.2
Global route (after repair)       -63.4         +9.2
Filled, extracted                 +8.6          +10.0
ECO, extracted                    +5.9          +2.6
================================  ============  ============

A sign-off timing run on the unrepaired route-g layout passed setup at every
corner (+30 ps) and missed hold by 2.6 ps at one scan input, but failed two
limits that the flow did not check. 89 pins at the slow corner went over the
320 ps slew limit of the library, and 27 register clock pins over the 60 ps
clock slew that sign-off allows at the typical corner (62.8 ps at worst). The
ECO stage was written for these. It repairs slew and load with a margin of
15%, sizes up every clock buffer that drives a register pin slower than 70 ps
at the slow corner (28 in route-i), repairs setup and hold where they miss,
and routes the changes incrementally with the untouched cells locked. Its
route took two more calls to close (4, then 1 violation left).

What is not checked
-------------------

The leads of the SRAM clocks are measured at the fast corner with estimated
wires only, and four of them fall short of the window. The hot spot at the
south-east corner of the wall closes only with the placement padding, so a
netlist that grows by a few percent may not route. Thinning the M6 straps
was not checked for drop in the flow, and sign-off puts the static drop at
5.04% against the 3% limit (Whole sign-off runs, section Open items).
