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
    60 ps at TT on 14 flops behind gates).
``record-1.3c``
    ``make signoff-run SIGNOFF_FLAGS=--record`` at commit 8599f79 on the layout
    of ``make final`` there, once the tree stage kept the buffers behind the
    gates beside their flops and the port stage guarded s_axis_tvalid's wire
    (design review, G13 and G14). SIGNOFF FAIL, 28 passed: clocks failed only
    because nothing failed any more under its three pending rows, which were
    then removed. It wrote runs/signoff.csv, committed as fc50560. Unless a
    figure names another run, it comes from this run.
``release-1.3``
    ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
    fc50560 (runs/release-1.3.rst). Its final DEF has the same SHA-256 as
    record-1.3c's.

Targets
-------

==================================  ================  ================  ================  ========
Target                              Release 1.2       record-1.3        record-1.3c       Result
==================================  ================  ================  ================  ========
Power at the workload, <= 52.0 mW   73.17 mW          43.55 mW          43.40 mW          met
Flops behind a gate, >= 80%         578 (3.9%)        12,232 (82.5%)    12,232 (82.5%)    met
Cells in the layout, <= 70,000      76,851            59,179            58,188            met
Synthesized cells                   68,563            48,507            48,507            \-
Cell area                           11,462 um2        10,521 um2        10,436 um2        \-
Setup, func SS, >= +20 ps           +36.9 ps          +24.9 ps          +34.4 ps          met
Hold, FF, >= 5 ps                   +5.2 ps           +7.7 ps           +8.3 ps           met
Static drop, <= 2.70% a rail        1.99% / 1.50%     1.22% / 1.04%     1.73% / 1.30%     met
Scan-shift hold buffers, <= 400     36                307               164               met
Clock pin slew, 60 ps at TT         54.6 ps           63.6 ps           44.7 ps           met
Port skew, 53.6 ps                  passed            40.7 ps           40.1 ps           met
Port wires, <= 5 fF                 4.93 fF           5.78 fF           3.89 fF           met
Pins, layers, outline               \-                unchanged         unchanged         met
Route, DRC, LVS                     clean             clean             clean             met
Equivalence, rtl, gate simulation   pass              pass              pass              met
Coverage, mutants                   pass              pass              pass              met
==================================  ================  ================  ================  ========

The port skew of record-1.3c is the shift mode's at SS; in the functional mode
it is 35.7 ps. The drop rose from record-1.3 because the buffers behind the
lane gates now stand in the lane strip, and the worst point lies at the strip's
top edge below bank 3 (load_slew13028 at 148.1, 57.0 um on VDD).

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
u_pivot       1.54 mW         1.26 mW          0.0%              0.0%
u_egress      2.10 mW         1.88 mW          0.0%              0.0%
u_lane0       1.30 mW         0.94 mW          1.1%              2.1%
u_lane1       1.29 mW         0.93 mW          1.1%              2.1%
u_ctrl        1.05 mW         0.71 mW          0.3%              0.4%
u_ingress     0.15 mW         0.14 mW          1.8%              3.6%
u_bank0       0.14 mW         0.11 mW          3.7%              6.7%
u_bank2       0.14 mW         0.11 mW          3.8%              6.7%
u_csr         0.03 mW         0.03 mW          0.0%              0.1%
u_bank1       0.07 mW         0.05 mW          3.8%              6.7%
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

Record run record-1.3c (release 1.2 in its record: clock tree 8.14 mW, registers with the two descriptor gates 16.93 mW, logic 4.15 mW, repair cells 2.80 mW, macros 18.65 + 22.50 mW, 73.17 mW in all):

======================================  =======  ===========  ============  ==========  ========  =======
Class                                     Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
======================================  =======  ===========  ============  ==========  ========  =======
Clock tree                                1,038        1.939         3.547       0.001     5.486     12.6
Clock gates                               1,438        0.561         0.092       0.001     0.654      1.5
Clock gates: SRAM macros                      7        0.004         0.006       0.000     0.009      0.0
Clock gates: registers                    1,431        0.557         0.087       0.001     0.644      1.5
Registers                                14,827        4.885         0.607       0.004     5.496     12.7
Combinational logic                      31,986        1.643         2.496       0.010     4.149      9.6
Repair cells                              8,751        0.780         2.120       0.010     2.909      6.7
Repair: setup rebuffering                 4,824        0.178         1.366       0.007     1.552      3.6
Repair: hold buffers                      1,808        0.381         0.101       0.000     0.483      1.1
Hold buffers: scan shift                    164        0.002         0.000       0.000     0.002      0.0
Hold buffers: port                        1,491        0.369         0.098       0.000     0.467      1.1
Hold buffers: functional                    153        0.010         0.003       0.000     0.013      0.0
Repair: port buffers                        863        0.124         0.185       0.001     0.309      0.7
Repair: slew and load                       843        0.070         0.391       0.001     0.463      1.1
Repair: rebuilt logic                       413        0.026         0.076       0.000     0.103      0.2
Tie cells added by layout                   148        0.000         0.000       0.000     0.000      0.0
Macros, instance table                        7        1.249         0.056       0.902     2.207      5.1
Macros, specification (power.macro_mw)        7            -             -           -    22.500     51.8
Fill and tap                            423,628        0.000         0.000       0.000     0.000      0.0
Total                                   481,823       11.056         8.917       0.928    43.401    100.0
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
20 ICGx1, 1,411 ICGx4 and 7 ICGx5.

The ungated groups are the pipelines of the lanes and of the reciprocal,
which load every cycle, the pivot's column words, the single-cycle strobes,
counters and edge detectors of the control unit, enable groups of one to
three bits, the two reset synchronizers, and the egress block-done slot,
whose enable follows ``m_axis_tready`` (G4 in the design review).

Cells
-----

``make repair-cells`` on the final layouts of both releases:

=============================  ===========  ===========  ===========
Cells added in layout          Release 1.2  record-1.3   record-1.3c
=============================  ===========  ===========  ===========
Setup rebuffering              5,536        5,032        4,824
Hold buffers                   891          2,293        1,808
  scan shift                   36           307          164
  port                         410          1,564        1,491
  functional                   445          422          153
Port buffers                   952          1,054        863
Slew and load repair           508          1,003        843
Clock tree                     851          970          1,038
Clock gate copies              \-           625          625
Logic rebuilt by repair        829          588          413
Tie cells                      16           148          148
All added                      9,583        11,713       10,562
=============================  ===========  ===========  ===========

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
tap. The tree builder then reported clk_core at 373.1 to 486.8 ps on its
estimate, 113.7 ps of skew, 958 leaf buffers and 51.0 mm of clock wire
(release 1.2: 27.4 mm). It legalizes its own buffers, and had put those
behind the lane gates past the bank wall, outside the lane strip; the stage
then moves the 533 buffers behind gates to the centres of their loads, and
142 of them and 302 gate copies join the strip. On the final layout, with the
flow's extraction and the functional constraints, the project's clock tree
report gives:

========  ======  =================  ========  =========  ========
Clock     Corner  Buffers and gates  Min (ps)  Mean (ps)  Max (ps)
========  ======  =================  ========  =========  ========
clk_core  SS      1,010, 1,430       332.4     438.2      483.1
clk_core  FF      1,010, 1,430       184.9     236.8      268.5
clk_cfg   SS      28, 8              436.2     437.8      442.5
clk_cfg   FF      28, 8              228.9     231.6      234.3
========  ======  =================  ========  =========  ========

The SRAMs lead the registers' mean by 33.0 (u_index) to 51.9 ps (u_stage1) at
FF, with hold into them 17.3 ps or more, and by 57.0 to 105.8 ps at SS, with
setup into them 41.6 ps or more. These rest on the typical-only SRAM views
and are estimates. The report's minimum at each corner is an SRAM pin; the
registers alone spread by 150.7 ps at SS in this report, and sign-off read
77.7 ps of clock skew.

The gating checks are timed with the other endpoints. In record-1.3 the worst
setup path at func SS, +24.9 ps, ended on the enable of a control-unit gate
copy (``u_ctrl.step[4]`` to ``u_ctrl.clockgate$_60_split2``). In record-1.3c
it is +34.4 ps, again on a control-unit gate copy's enable
(``u_ctrl.copy_state[0]`` to ``u_ctrl.clockgate$_32_split3``). Sign-off passes port skew (35.7 ps in the
functional mode against 53.6 ps at SS) and the clock pin slew at TT (44.7 ps
at most, against 60 ps; record-1.3: 63.6 ps on 14 flops of the lanes'
accumulators).

The lane gates' own clock pins still see up to 154 ps at TT, in the project's
timing of the final layout on sign-off's TT extraction: the main tree's leaf
buffer that feeds 24 lane 0 gates stands outside the strip and drives 98 um
of wire. Sign-off holds only register and macro clock pins to 60 ps, and the
cells' Liberty limit passes; design review G15 lists it.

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

- The lane gates' clock pins see up to 154 ps at TT (above, design review
  G15); no limit is broken, and the main tree above them was not changed.
- ``make equiv-pivot`` and ``make equiv-pivot-fault`` were run again on the
  final netlist of this layout (runs/equiv-pivot.rst). The rtl check of
  record-1.3c leaves the 52 reciprocal points on random cycles, and no other.
- Congestion: a trial global route from scratch of an earlier 1.3 layout
  overflowed 6,352 gcells on the die (1,365 east of bank 3) against 1,822 in
  release 1.2. On the released layout (``make congestion-compare``) it
  overflows 2,547 gcells by 2,711 tracks (999 east of bank 3); the detailed
  route is clean.
- The SRAM macros have typical timing views and no power model, so the power,
  the drop and every timing figure at their pins are estimates.
