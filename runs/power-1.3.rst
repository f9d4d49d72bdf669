Clock gating of release 1.3
===========================

Release 1.3 gates the clocks of the block's enabled registers and of its seven
SRAM macros, to bring the power at the workload from the 73.17 mW of release
1.2 to at most 52.0 mW. Synthesis puts a gate in front of every enable group
of four bits or more, the SRAM wrappers clock each macro through a gate of its
own, and the layout was adapted to the deeper clock tree. This record compares
the result with release 1.2 (commit 3529b03) target by target.

Runs
----

``release-1.2``
    The release run of 1.2 (runs/release-1.2.rst). Its sign-off folder and
    final layout were kept and read again for the 1.2 columns below and for
    the plan's estimates (doc/plan.rst, Clock gating).
``layout-1`` to ``layout-5``
    ``make final`` at the commits that brought each change in, judged on the
    flow's own extraction and, for layouts 1 and 5, by ``signoff run --only``
    with the timing, electrical, clock, power and drop checks. They are the
    attempts below.
``trial-*``
    Stage scripts run by hand on saved databases, 3 to 10 minutes each at 4
    to 8 threads: tree variants, placement densities and aims, scan orders,
    ECO rounds. Trial global routes count the gcell edges over their adjusted
    capacity and the tracks by which they overflow.
``record-1.3a``, ``record-1.3b``
    ``make signoff-run SIGNOFF_FLAGS=--record`` on the layouts with the
    frozen pins: clocks failed, first on port skew (57.7 ps against 53.6 ps)
    and clock pin slew (154 ps at TT behind a gate copy led round bank 3),
    then on clock pin slew alone (66.0 ps at TT on 16 flops behind gate
    copies). Every other check passed.
``record-1.3``
    ``make signoff-run SIGNOFF_FLAGS=--record`` at commit a6a8550 on the layout
    of ``make final`` in the working checkout (about 27 minutes at 6 threads):
    SIGNOFF FAIL, 28 passed, clocks failed on clock pin slew (63.6 ps against
    60 ps at TT on 14 flops behind gates). It wrote runs/signoff.csv. Unless a
    figure names another run, it comes from this run.

Targets
-------

==================================  ================  ================  ========
Target                              Release 1.2       Release 1.3       Result
==================================  ================  ================  ========
Power at the workload, <= 52.0 mW   73.17 mW          43.55 mW          met
Flops behind a gate, >= 80%         578 (3.9%)        12,232 (82.5%)    met
Cells in the layout, <= 70,000      76,851            59,179            met
Synthesized cells                   68,563            48,507            \-
Cell area                           11,462 um2        10,521 um2        \-
Setup, func SS, >= +20 ps           +36.9 ps          +24.9 ps          met
Hold, FF, >= 5 ps                   +5.2 ps           +7.7 ps           met
Static drop, <= 2.70% a rail        1.99% / 1.50%     1.22% / 1.04%     met
Scan-shift hold buffers, <= 400     36                307               met
Clock pin slew, 60 ps at TT         54.6 ps           63.6 ps           MISSED
Port skew, 53.6 ps                  passed            40.7 ps           met
Port wires, <= 5 fF                 4.93 fF           5.78 fF           MISSED
Pins, layers, outline               \-                unchanged         met
Route, DRC, LVS                     clean             clean             met
Equivalence, rtl, gate simulation   pass              pass              met
Coverage, mutants                   pass              pass              met
==================================  ================  ================  ========

Power
-----

The plan estimated what each unit's gates and each macro's gate would save,
from the activity and instance power of the release 1.2 run
(``make gating-plan``). The measured saving below sets the flops and the gates
in front of them, copies included, in the record run against the same flops
in release 1.2. It leaves out the clock tree above the gates, which the plan
counted as load.

============  ==============  ===============  ================  ===========
Unit          Planned saving  Measured saving  Duty lower bound  Enable high
============  ==============  ===============  ================  ===========
u_bank_if     3.12 mW         2.58 mW          0.7%              1.2%
u_index_unit  2.02 mW         1.86 mW          0.0%              0.0%
u_pivot       1.54 mW         1.27 mW          0.0%              0.0%
u_egress      2.10 mW         1.88 mW          0.0%              0.0%
u_lane0       1.30 mW         0.93 mW          1.1%              2.1%
u_lane1       1.29 mW         0.92 mW          1.1%              2.1%
u_ctrl        1.05 mW         0.71 mW          0.3%              0.4%
u_ingress     0.15 mW         0.14 mW          1.8%              3.6%
u_bank0       0.14 mW         0.11 mW          3.7%              6.7%
u_bank2       0.14 mW         0.11 mW          3.8%              6.7%
u_csr         0.03 mW         0.03 mW          0.0%              0.1%
u_bank1       0.07 mW         0.06 mW          3.8%              6.7%
u_bank3       0.07 mW         0.06 mW          3.7%              6.7%
u_stage0      0.07 mW         0.06 mW          1.0%              2.0%
u_stage1      0.07 mW         0.06 mW          0.9%              1.7%
u_index       0.02 mW         0.02 mW          0.6%              0.9%
total         13.21 mW        10.79 mW
============  ==============  ===============  ================  ===========

Each macro's internal power, almost all of it at its clock pin, in the record run against release 1.2:

==============  ===============  ==========  ============  ========  =================
Macro           Cell             ce_in high  1.2 internal  Saving    Measured internal
==============  ===============  ==========  ============  ========  =================
u_bank0.u_ram   fakeram_256x128  10.3%       2.51 mW       2.25 mW   0.26 mW
u_bank1.u_ram   fakeram_256x128  10.3%       2.51 mW       2.25 mW   0.26 mW
u_bank2.u_ram   fakeram_256x128  10.3%       2.51 mW       2.25 mW   0.26 mW
u_bank3.u_ram   fakeram_256x128  10.3%       2.51 mW       2.25 mW   0.26 mW
u_index.u_ram   fakeram7_256x32  1.1%        2.51 mW       2.48 mW   0.03 mW
u_stage0.u_ram  fakeram_256x64   3.9%        2.51 mW       2.41 mW   0.10 mW
u_stage1.u_ram  fakeram_256x64   3.3%        2.51 mW       2.42 mW   0.08 mW
total                                                      16.32 mW
==============  ===============  ==========  ============  ========  =================

``make power-breakdown`` gives the classes of both runs, with the clock gates
apart from the registers:

Record run of release 1.3 (release 1.2 in its record: clock tree 8.14 mW, registers with the two descriptor gates 16.93 mW, logic 4.15 mW, repair cells 2.80 mW, macros 18.65 + 22.50 mW, 73.17 mW in all):

======================================  =======  ===========  ============  ==========  ========  =======
Class                                     Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
======================================  =======  ===========  ============  ==========  ========  =======
Clock tree                                  970        1.863         3.402       0.001     5.266     12.1
Clock gates                               1,438        0.558         0.099       0.001     0.657      1.5
Clock gates: SRAM macros                      7        0.004         0.006       0.000     0.009      0.0
Clock gates: registers                    1,431        0.554         0.093       0.001     0.648      1.5
Registers                                14,827        4.939         0.586       0.004     5.529     12.7
Combinational logic                      31,826        1.643         2.490       0.010     4.143      9.5
Repair cells                              9,970        0.904         2.332       0.013     3.249      7.5
Repair: setup rebuffering                 5,032        0.197         1.422       0.008     1.627      3.7
Repair: hold buffers                      2,293        0.426         0.134       0.000     0.561      1.3
Hold buffers: scan shift                    307        0.005         0.001       0.000     0.006      0.0
Hold buffers: port                        1,564        0.384         0.110       0.000     0.495      1.1
Hold buffers: functional                    422        0.037         0.023       0.000     0.060      0.1
Repair: port buffers                      1,054        0.172         0.236       0.002     0.410      0.9
Repair: slew and load                     1,003        0.074         0.428       0.001     0.503      1.2
Repair: rebuilt logic                       588        0.034         0.112       0.001     0.147      0.3
Tie cells added by layout                   148        0.000         0.000       0.000     0.000      0.0
Macros, instance table                        7        1.249         0.058       0.902     2.209      5.1
Macros, specification (power.macro_mw)        7            -             -           -    22.500     51.7
Fill and tap                            420,741        0.000         0.000       0.000     0.000      0.0
Total                                   479,927       11.155         8.967       0.931    43.553    100.0
======================================  =======  ===========  ============  ==========  ========  =======

Clock gating count
------------------

The own check clock_gating reads the final netlist, traces every clock pin
through the tree to its gate or port, and lists every group left without a
gate against the reviewed list in scripts/clock_gating_ungated.tsv. It passed
only once a gate taken out in memory was caught.

==========  ======  ======  ======  =====
Clock       Flops   Gated   Share   Gates
==========  ======  ======  ======  =====
clk_core    14,705  12,177  82.8%   1,430
clk_cfg     122     55      45.1%   8
all         14,827  12,232  82.5%   1,438
==========  ======  ======  ======  =====

The gates are synthesis's 804 ICGx4, the 625 copies that layout places
beside clusters of their flops, and the two descriptor gates; the seven SRAM
gates drive no flop. Every gate and copy is RVT, and the final layout holds
20 ICGx1, 1,404 ICGx4 and 14 ICGx5.

The ungated groups are the pipelines of the lanes and of the reciprocal,
which load every cycle, the pivot's column words, the single-cycle strobes,
counters and edge detectors of the control unit, enable groups of one to
three bits, the two reset synchronizers, and the egress block-done slot,
whose enable follows ``m_axis_tready`` (G4 in the design review).

Cells
-----

``make repair-cells`` on the final layouts of both releases:

=============================  ===========  ===========
Cells added in layout          Release 1.2  Release 1.3
=============================  ===========  ===========
Setup rebuffering              5,536        5,032
Hold buffers                   891          2,293
  scan shift                   36           307
  port                         410          1,564
  functional                   445          422
Port buffers                   952          1,054
Slew and load repair           508          1,003
Clock tree                     851          970
Clock gate copies              \-           625
Logic rebuilt by repair        829          588
Tie cells                      16           148
All added                      9,583        11,713
=============================  ===========  ===========

Synthesis builds 48,514 cells against 68,570 in release 1.2, since the enable
multiplexers are gone. Layout adds fewer setup buffers and more hold buffers:
the gated flops are clocked later than the ungated ones, and the ECO rounds
hold 10 ps against their own extraction (G9).

Clock tree and gating checks
----------------------------

The tree stage splits each gate whose flops span more than 30 um, or lie on
two sides of a macro, into copies beside its flops (346 gates, 625 copies),
moves every other gate beside its flops (460), and feeds the gate of an
output port register that comes over 20 ps after the mean from an earlier
tap. The tree builder then reported clk_core at 379.8 to 475.2 ps on its
estimate, 95.4 ps of skew, 849 leaf buffers and 53.5 mm of clock wire
(release 1.2: 27.4 mm). On the final layout, with the flow's extraction and
the functional constraints, the project's clock tree report gives:

========  ======  =================  ========  =========  ========
Clock     Corner  Buffers and gates  Min (ps)  Mean (ps)  Max (ps)
========  ======  =================  ========  =========  ========
clk_core  SS      945, 1,430         375.6     482.7      593.2
clk_core  FF      945, 1,430         193.0     269.6      364.4
clk_cfg   SS      25, 8              470.8     473.6      482.8
clk_cfg   FF      25, 8              243.1     246.0      249.1
========  ======  =================  ========  =========  ========

The SRAMs lead the registers' mean by 29.0 (u_index) to 76.6 ps (u_bank3) at
FF, with hold into them 22.6 ps or more, and by 60.9 to 107.2 ps at SS, with
setup into them 35.8 ps or more. These rest on the typical-only SRAM views
and are estimates.

The gating checks are timed with the other endpoints, and they bind. In the
record run the worst setup path at func SS, +24.9 ps, ends on the enable of a
control-unit gate copy (``u_ctrl.step[4]`` to ``u_ctrl.clockgate$_60_split2``),
and at TT and FF on the enable of an ingress gate that follows
``s_axis_tvalid`` (+199.5 ps and +271.5 ps). Sign-off passes port skew (40.7 ps against 53.6 ps at SS) and fails the
clock pin slew at TT on 14 flops of the lanes' accumulators (63.6 ps against
60 ps), each behind the tree that the builder puts behind a gate.

Attempts that failed
--------------------

Each row is a layout or a stage run by hand on a saved database. Trial global
routes count the gcell edges over their adjusted capacity and the tracks by
which they overflow (release 1.2: 1,960 edges, 2,311 tracks).

==============================  ============================================  ==========================================
Attempt                         Result                                        What it taught
==============================  ============================================  ==========================================
Gates of ICGx1, up to 6 flops   2,181 gates for 11,819 bits at synthesis      ICGx4 has the same 2.19 fF clock pin and
each (first synthesis)                                                        takes 16 flops: 804 gates
Trees behind every gate,        setup -89.6 ps on the gate behind             An enable that follows m_axis_tready
stock tree (layout 1)           ``m_axis_tready``; SRAM gate edge 387 ps;     cannot meet a gate clocked ahead of its
                                43.3 mW; hold +3.6 ps at FF                   flops; ICGx1 cannot drive a macro's pin
No tree behind gates of 16      slew up to 460 ps at registers, skew          A gate's flops lie up to 240 um apart;
flops or fewer (``-clk_nets``)  118.6 ps at the tree                          most need a branch or a copy
Tree builder's own gate copies  no copy made, the same tree                   The copies have to be made by the flow
(``-clone_clock_gates``)
No non-default rule on clock    7,861 edges, 11,491 tracks                    Clock wire spacing is not the cause
nets
Placement density 0.65          10,651 tracks; detailed route stopped at      The gated netlist needs more room for
(layout 2)                      492 violations beside bank 2                  wires than it saves in cells
Density 0.58 (trial)            6,082 tracks                                  Adopted, with the gate copies
Routability aim 0.85            9,502 tracks                                  No better than the density alone
Density 0.52 (trial)            6,622 tracks, but the index unit east of      The arrangement of the units decides
                                the bank interface                            more than the density
62 more control bits ungated    the index unit east in all four draws,        Kept gated; placement now stops on a
(layout 4)                      17,104 tracks, 180 route violations           swap; the ECO keeps 15 ps of setup
Scan hops capped at 40 or       scan wire 45.8 and 45.5 mm against 46.2       The wire comes from many short hops, not
20 um                                                                         from a few long ones
Pins by the pin placer          228 pins moved on the gated netlist           Pins come from a frozen table
Gate copy and its net of one    sign-off's netlist reader stopped (power      Names of cells and nets must differ
name                            and ir), hold -2.5 ps on an unextracted net
Four ECO rounds                 a wire led round bank 0 held 66.6 fF,         Long wires on late paths are routed
                                setup -40.2 ps                                again, in a fifth round
==============================  ============================================  ==========================================

RTL changes
-----------

The RTL changed once, in commit faefcb1: each SRAM wrapper clocks its macro
through an ldl_clock_gate opened by ``ce_in`` and by ``scan_en``. The bench
passed unchanged (15 of 15 runs), and so did coverage and mutants. The RTL is
frozen again at faefcb1 (rtl/ tree 0e12f50f).

Not run or not met
------------------

- Clock pin slew: 14 flops behind gates see up to 63.6 ps at TT against
  60 ps, so the record run ended in SIGNOFF FAIL on clocks alone, and
  signoff/pending lists it. Three changes brought it down from 154 ps
  (copies never across a macro, gates moved beside their flops, slow gates
  sized up in the ECO rounds); the branches behind the lane accumulators'
  gates still need a stronger driver or shorter wire.
- Port wire: ``s_axis_tvalid`` carries 5.78 fF against 5 fF (release 1.2:
  4.93 fF). Its frozen pin stands in the 0.46 um gap between the two staging
  SRAMs, and other nets now run beside it there. The own check port_wires
  fails and signoff/pending lists it.
- Release 1.3 was not run from a clean checkout, since the record run did not
  pass. runs/release-1.3.rst does not exist yet.
- ``make equiv-pivot`` and ``make equiv-pivot-fault`` passed on the final
  netlist, but the rtl check leaves ``u_pivot.issue_valid`` on random cycles
  besides the 52 points that they cover (runs/equiv-pivot.rst).
- Congestion: a trial global route from scratch of an earlier 1.3 layout
  overflowed 6,352 gcells on the die (1,365 east of bank 3) against 1,822 in
  release 1.2; the final layout's detailed route is clean.
- The SRAM macros have typical timing views and no power model, so the power,
  the drop and every timing figure at their pins are estimates.
