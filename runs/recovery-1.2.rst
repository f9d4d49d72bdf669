Power and area recovery of release 1.2
======================================

Release 1.2 keeps the RTL of release 1.1 (hash ``00c1c84f4048``, LANES = 2),
its synthesis, outline (223.830 x 140.400 um) and pins, and rebuilds the
layout from placement on with new clock tree, scan, hold and recovery stages.
This record compares it with release 1.1 (commit 122ce65) target by target.

Runs
----

``release-1.1``
    The release run of 1.1 (runs/release-1.1.rst). Its sign-off folder and
    final layout were kept and read again for the 1.1 columns below.
``trial-*``
    Stage scripts run by hand on saved databases, each about 1 to 12 minutes
    at 4 to 8 threads: clock tree variants, scan order, recovery variants and
    a port-buffer variant. Power of a trial is the router's own report on the
    trial's extraction, with the activity of the 1.1 sign-off run
    annotated on every pin (it reproduced the 1.1 sign-off figure, 50.95 mW
    of cells, to 0.05 mW). These figures are estimates.
``record-1.2a``
    ``make signoff SIGNOFF_FLAGS=--record`` at commit d6a1739 (55 min):
    SIGNOFF FAIL, 28 passed, clocks failed (port skew 62.8 ps on a scan
    chain's first flop, clock pin slew 64.3 ps at TT).
``check-1.2b``
    ``signoff run --only clocks,slack,electrical,power,ir`` at commit
    e0c6814 (chain ends near the mean arrival, 55 ps clock pin guard): clocks
    failed again (port skew 54.3 ps on ``desc_out_data`` registers, clock pin
    slew 64.7 ps at TT).
``record-1.2a2``
    ``make signoff-run SIGNOFF_FLAGS=--record`` at commit 43cb8cb (leaves of
    20 sinks as in 1.1): SIGNOFF PASS, 29 passed, but ``make port-wires``
    failed on ``scan_in[0]`` (9.2 fF, see below) and hold at FF was +3.3 ps.
``record-1.2``
    ``make signoff-run SIGNOFF_FLAGS=--record`` at commit 8180657, on the
    layout of ``make final`` in the working checkout (28 min at 6 threads):
    SIGNOFF PASS, 29 passed. It wrote runs/signoff.csv. Unless a figure names
    another run, it comes from this run, whose layout the release run rebuilt
    byte-equal.
``release-1.2``
    ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 3529b03
    (runs/release-1.2.rst).

Results
-------

====================================  =====================  =====================  ============
Target                                Release 1.1            Release 1.2            Bar
====================================  =====================  =====================  ============
Power at the workload                 73.45 mW               73.17 mW                71.0 mW
Cells in the final layout             79,658                 76,851                75,000
Cell area                             11,690 um2             11,462 um2
Hold buffers on scan shift paths      2,011                  36             400
Hold buffers in all                   3,760                  891
Setup, func SS                        +44.8 ps               +36.9 ps                +20 ps
Hold, FF, both modes                  +9.8 ps                +5.2 ps               +5 ps
Drop, VDD / VSS                       2.87% / 1.56%          1.99% / 1.50%                 2.70%
Vt mix, SLVT / RVT                    2.8% / 90.7%           1.0% / 94.3%
====================================  =====================  =====================  ============

Scan shift, the hold buffers, setup, hold and the drop meet their targets.
Two targets are missed and stay open:

- Power is 73.17 mW against 71.0 mW. Of 73.2 mW, 58 mW are registers and
  macros that no layout change moves, and the three attempts below (leaves of
  30 sinks, a slower clock edge, size steps) gave at most 0.4 mW each and were
  dropped for what they broke. The 0.28 mW saved comes mostly from the hold
  buffers (0.29 mW).
- The final layout holds 76,851 cells against 75,000. The 2,869 hold buffers
  that went are offset by the clock tree of 1.1 (851 cells, kept after leaves
  of 30 sinks failed), 142 more port buffers from the port stage and 58 more
  slew buffers; setup buffers could not go (57 of 587).

Hold at FF is +5.2 ps, 0.2 ps over the 5 ps aimed at, on the descriptor
pipe's path from ``stage1_sideband[24]`` to ``desc_out_sideband[24]``, which
runs from the leaves behind one clock gate to those behind the other. The flow's
extraction reads such paths at its 7 ps margin and sign-off 2 to 4 ps lower:
the layout of 43cb8cb read +3.3 ps on the same pair of gates.

The trial global route from scratch (``make congestion-compare``'s route of
the final layout) overflows 1,822 gcells by 2,551 tracks on the die and 1,249
east of bank 3, against 1,791 and 1,203 for 1.1, so the measure rose by 3.8%
there, and detailed routing ends with no violation in every stage.

Power breakdown
---------------

``make power-breakdown`` (scripts/power_breakdown.py) splits sign-off's power
on its own instance table and activity, and closes every class against the
run's figures within 0.01 mW. The macros' 22.5 mW of the specification are
added by sign-off on top of the table.

==========================  ================  ================
Class                       Release 1.1 (mW)  Release 1.2 (mW)
==========================  ================  ================
Clock tree                  8.123             8.138
Registers and clock gates   16.905            16.933
Combinational logic         4.178             4.148
Setup rebuffering           1.699             1.629
Hold buffers                0.518             0.233
Port buffers                0.507             0.558
Slew and load repair        0.306             0.285
Rebuilt logic               0.068             0.093
Macros, instance table      18.647            18.651
Macros, specification       22.500            22.500
Leakage, all classes        0.937             0.922
Total                       73.452            73.167
==========================  ================  ================

The leakage row is part of the others. With leaves of 30 sinks the clock tree
drew 7.73 mW and the whole 72.72 mW (record-1.2a).

Registers (16.9 mW, all but two flops clocked every cycle) and the macros
(41.1 mW) are 79% of the figure and no layout change moves them. Of the rest,
the clock tree is the largest part, and within it the register clock pins
(about 7.1 pF of the 11.6 pF that switch each cycle) are fixed too.

Scan shift
----------

``make scan-diagnosis`` (scripts/scan_diagnosis.tcl) reads the 1.1 layout at
FF in the shift mode with sign-off's extraction. It took 7 s:

::

    clock      flops  leaves  gates   leaf arrival min/mean/max
    clk_cfg      120      12      0   209.0 / 211.7 / 216.6 ps
    clk_core   14703     766      2   190.2 / 207.4 / 261.9 ps

    relation                pairs buffers  gap p50  without min/p50       <0 ps
    same leaf                9676       0      0.3  18.0 / 25.4 ps            0
    same gate, other leaf    4619    1040      6.4  -46.6 / 19.9 ps          87
    other gate                520    1118     18.2  -33.1 / 10.5 ps         149

Chain neighbours on one leaf keep at least 18.0 ps of shift hold without any
buffer, and none carried one. Every buffer sat between two leaves: the gap
that the hold check sees between two leaves (the skew plus the 5% derate on
the branches below their common point) was 6.4 ps at the median under one
gate and 18.2 ps across gates, where the leaves behind ``u_stage2_gate``
arrive 20 ps after the others. The order by place changed leaf in 5,101 of
14,696 ``clk_core`` hops and gate in 520. Of the 2,171 buffers on shift
paths, 769 came from the clock tree stage and 1,243 from the global route
stage, both with a 10 ps margin on estimated wires, and at sign-off 880 of the
1,116 buffered pairs met hold without them.

The new stage ``13_scan_order`` (flow/scan_order.tcl) stitches the chains
again once the tree stands. Each clock's leaves are shared among its chains
in bands from west to east, with equal flop counts (2,100 or 2,101 on
``clk_core``, 120 on ``clk_cfg``). Each chain then runs from its latest leaf
to its earliest, taking next the leaf nearest in place and arrival that
arrives no more than 5 ps later, and within a leaf from flop to nearest flop.
A flop from the leaves nearest the clock's mean arrival stands at each end,
since the first and the last flop are port registers. In the release layout
9 hops between leaves were left hold-critical, and the chains lay
28,713 um between neighbours (25,096 um in the order by place). Hold
buffers, not lock-up latches, cover those hops: a latch would add sinks to
the tree after it is built and a latch to every equivalence proof of the
chains, for 36 buffers in all.

The same diagnosis on the 1.2 layout, with the release's extraction:

::

    relation                pairs buffers  gap p50  without min/p50       <0 ps
    same leaf               14024       0      0.4  14.8 / 25.8 ps            0
    same gate, other leaf     727       9      6.2  -14.7 / 22.3 ps           5
    other gate                 64      28     19.6  -44.3 / 20.8 ps           8

The chains now change leaf in 779 of 14,696 ``clk_core`` hops. They change
gate in 64, not 2, because a band's edge and the chain ends cut across the
gated leaves. Lengths and inversions are those of 1.1 (2,100 or 2,101 flops
on chains 0 to 6, 120 on chain 7; chains 2, 4 and 6 invert), and the flush
test passed all eight chains on the final netlist.

Hold buffers
------------

The two stages before routing repaired hold with a 10 ps margin on estimated
wires, which the clock gap between leaves and the estimate's pessimism turned
into surplus. They now repair only where hold misses 0 (``-hold_missed_only``),
and the ECO rounds on the extracted wires repair where it misses 7 ps, again
without padding. The port stage takes off port-path buffers as in 1.1, and
the new recovery stage ``20_recover`` takes off every hold buffer whose path
keeps 7 + 3 ps at FF and 3 ps at SS without it, judged one at a time on the
timing after the removals before it.

=================  ============  ============
Path class         Release 1.1   Release 1.2
=================  ============  ============
Scan shift         2,011         36
Port               411           410
Functional         1,338         445
All                3,760         891
=================  ============  ============

Hold at sign-off is +5.2 ps at FF and +13.6 and +13.0 ps at SS and TT.

Area recovery
-------------

The router's own power recovery (``repair_timing -recover_power``, also with
``-spend_slack``) changed no cell of this design. ``20_recover`` does it by
script on the extracted wires, keeping 20 ps plus the ECO's 10 ps guard of
setup slack on the flow's extraction:

- Setup buffers whose output and driver have 20 ps over that margin are taken
  off together, and each driver on a path under the margin or left with an
  edge over 150 ps gets its buffers back. In the release layout 587 went and 530 came back, so 57 stay off: most setup buffers carry loads that their drivers cannot drive within 150 ps.
- Every other cell with 25 ps of room takes one step, the next higher
  threshold voltage where it has 40 ps, and the cells on each path under the
  margin are given back, round by round. 6,986 cells took a step and 1,973 were given back in ten rounds, so 5,013 keep a higher threshold voltage; a last setup repair brought the flow's setup to +30.0 ps.

Size steps were tried and are left off (``recover_resize``): on top of the
threshold steps they saved 0.03 mW, and the 2,582 nets that they reroute took
the ECO route 11 minutes and 35 violations at bank 3's foot to close.
Threshold steps need no new wires, since the three threshold voltages share
their layouts.

``make repair-cells`` on both layouts:

=================================  ============  ============
Cells that layout added            Release 1.1   Release 1.2
=================================  ============  ============
Setup rebuffering                  5,685         5,536
Hold buffers                       3,760         891
Clock tree                         851           851
Port buffers                       810           952
Logic rebuilt by setup repair      757           829
Slew and load repair               449           508
Tie cells                          16            16
All                                12,328        9,583
Synthesized cells resized          8,163         6,521
Synthesized cells removed          1,233         1,295
=================================  ============  ============

The cell area is 11,462 um2 against 11,690 um2, and SLVT fell from 2.8% to
1.0% of the cells.

Drop
----

The worst drop of 1.1 sat at the dead end of the rails at bank 3's foot, where
they end at the macro's west edge and are fed from one side by the nearest M5
strap of each net, with a clock leaf buffer on them. The clock tree stage now
moves every clock buffer between a macro's side edge and the farther of the
two nearest straps just past that strap before detailed placement (225 in
the release layout). The drop estimate at the tree (``make ir-cts``) went from
2.92% to 1.43% with leaves of 30 sinks, and reads 1.54% on the release
layout.

At sign-off the drop is 1.99% on VDD (13.9 mV) and 1.50% on VSS (10.5 mV),
against 2.87% and 1.56%. The worst place moved from bank 3's foot (148.0,
57.0 um) to ``clkbuf_leaf_292_clk_core`` at (129.4, 57.0) um, beside bank
2's east edge: legalization put that buffer back into the dead end that it
had been moved out of. The VSS figure stands at ``clkbuf_leaf_295_clk_core``
(132.7, 56.7 um) nearby.

Attempts that failed
--------------------

- Leaves of 30 sinks within 40 um (record-1.2a, check-1.2b): 134 fewer clock
  cells and 0.4 mW less in the clock tree, but 30 register clock pins read up
  to 64.7 ps at TT against 60 ps, even with the ECO's guard lowered from 70 to
  55 ps, whose upsizing cost 0.4 mW and put five ``desc_out_data`` registers
  0.7 ps over the port skew limit. Leaves are back at 20 sinks.
- A 60 ps clock slew aim: 0.33 mW less at the tree (estimate), but setup at
  the port stage fell from +44.0 to -8.9 ps and 300 more hold buffers went in.
- Setup repair without buffering at placement: 322 fewer cells at the tree,
  setup 12 ps worse; dropped.
- Moving the placement's own port buffer to the pin in the port stage in
  place of adding one (about 200 cells fewer): detailed routing did not
  converge (93 to 147 violations after two continuations).
- Removing setup buffers without checking slew first: a driver left with a
  large load put setup at -2.3 ns until the buffers went back; 69 of 713
  removals survive the checks (237 with a 250 ps edge limit).
- The scan chains' first flops on the latest leaf failed port skew
  (record-1.2a); the ends now come from the leaves nearest the mean.
- The port stage's new buffer for ``scan_in[0]`` at its south pin stood in
  the lane strip, and legalization pushed it 58 um away: 9.2 fF of port wire
  on record-1.2a2's layout. The buffer now joins the strip's group and stands
  0.9 um from its pin with 0.15 fF. ``s_axis_tvalid`` carries 4.93 fF, every
  other port at most 0.85 fF.

What was not run
----------------

- ``make equiv-pivot`` and ``make equiv-pivot-fault`` ran on the final
  netlists of 43cb8cb and 8180657; their results are in runs/release-1.2.rst.
- The drop and power rest on the specification's macro powers, and every
  figure of a path through an SRAM on its typical view: they are estimates.
- Leaves of 30 sinks were judged by a whole run (record-1.2a) and a partial
  one (check-1.2b); the other attempts only at the stage named.
