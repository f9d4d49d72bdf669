Speed grade of release 1.4
==========================

Release 1.4 closes the block at ``clk_core`` = 937 ps, the 1,066.5 MHz grade
that is a quarter of the LPDDR4X-4266 data rate, with ``clk_cfg`` at 1,874 ps
and every uncertainty, derate, corner and port delay in picoseconds as in
release 1.3 (commit fc50560, closed at 1,072 ps). The RTL, the ports, the
pins, the outline and the bench are unchanged. This record gives the trials
that led to the layout, each fix with what it gained, and the final layout
against release 1.3 target by target.

Runs
----

``t13``
    Release 1.3's netlist (synthesized at 1,072 ps) through release 1.3's
    flow at 937 ps, by hand in a worktree of commit b39a507 with only the
    three periods of the functional constraints changed, to the clock tree
    and on to the last ECO round. 4 threads.
``t39`` to ``t48``
    The flow of the working tree on the 937 ps netlist, from synthesis or
    from a saved stage, 5 to 8 threads, 4 to 6 minutes a run; each is judged
    on the flow's own extraction (the last ECO round's worst setup) and by
    the project's clock tree report at SS, FF and TT. Stage scripts were
    run by hand from saved databases where only later stages changed.
``final1``
    ``make final`` at 8 threads with the settings of t47, the same layout as
    t47, and ``signoff run --only timing,clocks`` on it (own output folder).
``record-1.4a``
    ``make final`` at commit 0a0a1bc (the same layout as t48; runs repeat
    exactly at a fixed thread count), ``make views`` (committed as 23493be),
    then ``make signoff-run SIGNOFF_FLAGS=--record`` and ``make own-checks``
    at commit 23493be, about 56 minutes at 4 threads. It wrote
    runs/signoff.csv. Unless a figure names another run, it comes from this
    run or from the project's reports on its layout.
``release-1.4``
    ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an empty
    build folder (runs/release-1.4.rst).

Targets
-------

==================================  ===================  ======================  ========
Target                              Release 1.3          record-1.4a             Result
                                    (1,072 ps)           (937 ps)
==================================  ===================  ======================  ========
Setup, func SS, >= +20 ps           +34.4 ps             +26.9 ps                met
Setup, every mode and corner        >= 0                 +26.9 ps (func SS)      met
Hold, FF, both modes, >= 5 ps       +8.3 ps              +8.7 ps                 met
period_ns in runs/signoff.csv       1.072                0.937                   met
SLVT <= 28%, RVT >= 30%             1.8%, 91.1%          3.9%, 86.5%             met
Power at the workload, <= 50.0 mW   43.40 mW (933 MHz)   45.88 mW (1,066.5 MHz)  met
Flops behind a gate, >= 80%         12,232 (82.5%)       12,232 (82.5%)          met
Cells in the layout, <= 70,000      58,188               57,939                  met
Synthesized cells                   48,507               48,576                  \-
Cell area                           10,436 um2           10,447 um2              \-
Clock pins (register, gate, macro)  154 ps (lane gates)  49.6 ps                 met
  at TT, <= 60 ps
Slew, capacitance, fanout           none over            none over               met
Static drop, <= 2.70% a rail        1.73% / 1.30%        0.53% / 0.57%           met
Route, DRC, LVS                     clean                clean                   met
Trial global route overflow         2,547 gcells,        3,862 gcells,           reported
                                    2,711 tracks         4,206 tracks
Outline, pins, layers               \-                   unchanged               met
Port wires, <= 5 fF                 3.89 fF              3.94 fF                 met
views-check, within 3 ps            2.35 ps              2.07 ps                 met
Scan-shift hold buffers, <= 400     164                  143                     met
Gate simulation, equivalence,       pass                 pass                    met
  coverage, mutants
Throughput, lane cycles a 6x6       216                  216                     met
Pivot loop, <= 13 cycles            11                   11                      met
Own checks                          all pass             all pass                met
==================================  ===================  ======================  ========

The drop fell from 1.73% to 0.53% on VDD. The same version of the sign-off
command, run with ``--only ir`` on release 1.3's layout rebuilt at commit
b39a507 (final DEF equal to the release's), read 1.733% and 1.296% again, so
the fall is the layout's: the worst place moved from the rails' dead end below
bank 3 (load_slew13028 at 148.1, 57.0 um) to load_slew14294 at (129.2, 63.5)
um on VDD and clkbuf_1_0_0_clk_core at (133.3, 58.3) um on VSS. Why no cell at
the dead ends draws as much as before was not analysed.

The gate clock pins of release 1.3 are the project's report on its layout
with sign-off's TT extraction (design review, G15); those of 1.4 are the own
check clock_tree on the flow's extraction, which checks every register, gate
and macro clock pin since this release. Port wires and the views check are
the own checks on each release's layout. The trial global route is ``make
congestion-compare``, from scratch with congestion allowed, on each final
layout; the detailed routes of both are clean.

Failing classes at 937 ps
-------------------------

On release 1.3's netlist and flow (t13), the routed layout had 46 endpoints
under +25 ps and 13 under 0, worst -51.5 ps on the flow's own extraction. The
classes and their causes are in doc/plan.rst, Speed grade; in short:

=============================  =====  ========  ===============  ==========================================
Class                          t13    t13       record-1.4a      Fix
                               count  worst     worst            
=============================  =====  ========  ===============  ==========================================
Ingress: s_axis_tvalid to      10     -51.5 ps  +21.5 ps            SLVT gates, later tap; anchored placement;
  gate enables and state                                         the port stage moves the input's buffer
Descriptor outputs             18     -7.4 ps   above +40 ps           stage-2 registers beside their pins
Resets to desc_out_valid,      2      -6.7 ps   above +40 ps            synchronizer at the centre
  m_axis_tvalid
s_axis_tready                  1      +1.1 ps   +38.9 ps            (placement)
SRAM write data and address    3      +11.1 ps  +22.2 ps           SRAM lead 20 ps at FF
Datapath: lanes, reciprocal,   11     +15.9 ps  +27.0 ps             ECO margin 22 ps and its repair
  control
Gate enables inside u_ctrl     1      +24.7 ps  +30.1 ps          SLVT gates in the ECO rounds
=============================  =====  ========  ===============  ==========================================

The worst endpoints of the final layout on the flow's own extraction (the
last ECO round, +22.2 ps worst) are the ingress gate enables from
``s_axis_tvalid`` (+21.5 to +23.7 ps, all seven of them SLVT now), the ingress
state from ``s_axis_tvalid`` (+22.7 ps), u_egress's block pointer into bank 1's
address (+22.2 ps), and bank write data from u_pivot and u_ctrl (+26.3 ps and
+26.9 ps); 143 endpoints lie within 40 ps.

Fixes and what they gained
--------------------------

Each fix was judged on a whole flow run, since a placement change moves every
class. Gains are the worst slack of the class before and after, on the flow's
own extraction.

- Anchored placement (t39): the 937 ps netlist put the index unit east of
  the bank interface in every one of 11 draws of the placer's own start,
  also without timing-driven placement; from the units' anchors it lands at
  35 um and the bank interface at 163 to 170 um. The netlist of release 1.3
  did not swap.
- The port stage moves an input's only buffer to the macro's end (t39):
  55 to 80 ps on ``s_axis_tvalid``'s path, from -51.5 ps to -3.4 ps on the
  worst ingress gate.
- SRAM lead 20 ps at FF (t40): setup into the banks from -0.4 ps to +38.8 ps
  at SS in the clock tree report (the banks' lead at SS from 47 to 58 ps to
  24 to 25 ps); hold into the SRAMs 11.4 ps or more at FF.
- Main-tree buffers into the lane strip (t40): 61 gate clock pins over 60 ps
  at TT (138 ps) to none (56.9 ps); the worst SS setup moved from -3.0 ps to
  +8.3 ps with the lead change.
- ECO margin 15 to 22 ps and the descriptor anchor (t41): +8.3 ps to +22.6 ps.
  The anchor alone did not hold the registers, which ended in the west.
- Leaf splits (t42) and SRAM gate buffers (t43): the 81 ps and 102 ps gate
  clock pins of those trials to 50.5 ps at TT.
- Detour passes in the ECO rounds (t45 to t45b): a wire that the last round's
  own route led around left -47.7 ps; routed again, +25.9 ps.
- SLVT gates for the stream ports' enables (t45, t46) and in the ECO rounds
  (t47): ingress enables from +8.0 ps to +13.2 ps at equal placement, and
  the control unit's gate enables from +24.3 ps to +30.6 ps (t43: +6.6 ps on
  another placement).
- Descriptor registers beside their pins (t48): the desc_out paths from
  +14.0 ps to above +40 ps, and stage2_valid's clock within the port skew
  limit (55.5 ps late in t47; sign-off failed final1 on it at 59.0 ps against
  46.9 ps). The worst setup went from +10.6 ps to +22.2 ps.

Attempts that failed
--------------------

- Leaving the ingress registers ungated (synthesis ``-except`` on their
  groups, t38): the flow read +6.8 ps, but the ungated flops were clocked 81 ps
  ahead of the mean at SS and 48.6 ps behind it at FF, so hold buffers went
  onto the ``s_axis_tvalid`` path behind the D multiplexer and the state flop
  kept -16.3 ps. Reverted: the gates stay, with SLVT and a later tap.
- Larger input delays on the stream handshakes in synthesis alone (690, 630
  and 880 ps): synthesis kept no multiplexer in front of the gated flops and
  the depth of the decode did not change.
- A skid buffer in the ingress RTL was judged against the ready rules, the
  reset behaviour and the mutant bars and not tried: the placement and cell
  choice above closed the ports.
- The first version of the later-tap rule read the slack in the wrong unit
  and took the SRAM gates, whose enables come from ``scan_en``: it moved the
  SRAM clocks 95 to 164 ps later (t40, run stopped). The rule now takes the
  stream ports only.
- Moving the flops' clocks by the tree stage's estimate: the routed enables
  read up to 40 ps worse than the tree stage's estimate (t42, t43), so the
  reserve above the margin is 45 ps.
- The core reset synchronizer at the centre with the release 1.3 leaf rule
  and no detour pass (t44): a clkbuf_split buffer and a detoured enable wire
  left the control unit's copy-state enables at -123.2 ps; the detour pass
  and the ECO's SLVT gates closed that class.
- The descriptor anchor at the east edge alone (t41 to t47): global placement
  pulled the registers 180 to 210 um back west every time.

SLVT and LVT by unit
--------------------

From views/ldl_vt_mix.rst of each release:

===============  ======================  ======================  ============
Unit             Release 1.3 SLVT, LVT   Release 1.4 SLVT, LVT   SLVT ceiling
===============  ======================  ======================  ============
FMA lanes        1.2%, 6.8%              3.5%, 15.9%             15%
Pivot            2.7%, 9.5%              7.5%, 14.1%             15%
Bank interface   0.0%, 0.8%              0.4%, 1.2%              8%
Index            0.4%, 0.7%              0.3%, 1.2%              5%
Control          1.2%, 4.7%              1.9%, 3.9%              10%
Ingress          1.0%, 2.7%              8.4%, 3.7%              15%
Egress           0.3%, 4.4%              1.5%, 5.1%              15%
CSRs             0.0%, 2.3%              0.0%, 2.2%              5%
Descriptor pipe  0.0%, 0.1%              0.0%, 7.0%              5%
SRAM wrappers    0.7%, 8.2%              1.9%, 4.1%              10%
Top level        2.3%, 14.0%             6.4%, 7.0%              15%
Clock tree       0.0%, 0.0%              0.0%, 0.0%              0%
Timing repair    5.8%, 17.4%             9.1%, 13.9%             30%
Total            1.8%, 7.2%              3.9%, 9.7%              10%
===============  ======================  ======================  ============

Every unit is within its ceiling. 41 of the 1,453 clock gates are SLVT
ICGx4 (30 given at the tree stage for the stream ports' enables, 11 in the
ECO rounds); the others are RVT.

Clock tree
----------

The project's clock tree report on each final layout, flow extraction. The
release 1.3 figures are from runs/power-1.3.rst and design review G15, those
of t13 from the report on its routed layout:

====================================  =================  =================  =================
Figure                                Release 1.3        t13 (1.3 at 937)   Release 1.4
====================================  =================  =================  =================
clk_core buffers, gates               1,010, 1,430       1,066, 1,448       882, 1,445
Insertion at SS, min/mean/max         332.4/438.2/483.1  363.8/462.2/517.7  369.7/428.4/533.4
Spread of the sinks at SS             150.7 ps           153.9 ps           163.7 ps
Insertion at FF, min/mean/max         184.9/236.8/268.5  194.1/248.9/288.3  192.5/228.1/289.4
Spread at FF                          83.6 ps            94.2 ps            96.9 ps
Routed clock wire                     51.0 mm (tree      47.6 mm            40.9 mm
                                      builder)
Gate and register clock pins at TT    154 ps             91.9 ps, 59 over   49.6 ps, 0 over
SRAM lead at FF                       33.0 to 51.9 ps    39.8 to 54.9 ps    20.7 to 35.6 ps
SRAM lead at SS                       57.0 to 105.8 ps   63.6 to 98.4 ps    21.7 to 58.7 ps
Sign-off clock skew                   77.7 ps            \-                 135.6 ps
====================================  =================  =================  =================

The report's spread includes the SRAMs, which lead on purpose; the registers'
own spread is the spread less the SRAMs' lead. The 1.3 release's routed wire
was not measured; 51.0 mm is its tree builder's figure.

Power
-----

Sign-off's power at the workload, with the specification's 22.5 mW for the
macros, is 45.88 mW at 1,066.5 MHz (release 1.3: 43.40 mW at 933 MHz), under
the 50.0 mW target. ``make power-breakdown`` gives the classes of both runs:
release 1.3 from a sign-off power run (``--only power``, own output folder) on
its layout rebuilt at commit b39a507, whose final DEF's SHA-256 equals the
release's (b050362390b0b4d130c4), and release 1.4 from record-1.4a.

Release 1.3 (43.401 mW, 933 MHz):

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
Leakage, all classes                                                             0.928     0.928      2.1
======================================  =======  ===========  ============  ==========  ========  =======

Release 1.4 (45.880 mW, 1,066.5 MHz):

======================================  =======  ===========  ============  ==========  ========  =======
Class                                     Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
======================================  =======  ===========  ============  ==========  ========  =======
Clock tree                                  908        2.098         3.616       0.001     5.714     12.5
Clock gates                               1,453        0.643         0.088       0.002     0.733      1.6
Clock gates: SRAM macros                      7        0.004         0.007       0.000     0.011      0.0
Clock gates: registers                    1,446        0.639         0.081       0.002     0.723      1.6
Registers                                14,827        5.671         0.693       0.004     6.368     13.9
Combinational logic                      31,668        1.940         2.875       0.020     4.834     10.5
Repair cells                              8,935        0.900         2.420       0.012     3.332      7.3
Repair: setup rebuffering                 4,743        0.203         1.465       0.009     1.677      3.7
Repair: hold buffers                      1,542        0.424         0.102       0.000     0.526      1.1
Hold buffers: scan shift                    143        0.002         0.001       0.000     0.003      0.0
Hold buffers: port                        1,250        0.411         0.097       0.000     0.509      1.1
Hold buffers: functional                    149        0.010         0.003       0.000     0.014      0.0
Repair: port buffers                        814        0.119         0.156       0.000     0.275      0.6
Repair: slew and load                     1,010        0.100         0.594       0.001     0.694      1.5
Repair: rebuilt logic                       826        0.055         0.104       0.002     0.160      0.3
Tie cells added by layout                   148        0.000         0.000       0.000     0.000      0.0
Macros, instance table                        7        1.427         0.069       0.902     2.398      5.2
Macros, specification (power.macro_mw)        7            -             -           -    22.500     49.0
Fill and tap                            423,092        0.000         0.000       0.000     0.000      0.0
Total                                   481,038       12.678         9.760       0.942    45.880    100.0
Leakage, all classes                                                             0.942     0.942      2.1
======================================  =======  ===========  ============  ==========  ========  =======

The clocked share scaled by the frequency (14.3%) would bring 1.3's 20.9 mW
of cells to 23.9 mW; 1.4's cells draw 23.4 mW. The registers and the clock
tree grow about as the frequency, the clock tree less since it has 130 fewer
buffers; logic and repair grow more, with the lanes' LVT and SLVT cells and
the repair's larger drivers; leakage rises from 0.928 to 0.942 mW with the
SLVT cells. The macros' own instance power stays a small part, and the
specification's 22.5 mW is taken at both frequencies, so the figures are
estimates.


Hold and the flow's margins
---------------------------

The ECO rounds keep 10 ps of hold at FF on the flow's own extraction
(``eco_hold_margin``). On this layout the flow read +10.1 ps and sign-off
+8.7 ps at FF, so sign-off's extraction reads hold 1.4 ps lower, and the
margin leaves 3.7 ps above the 5 ps that a top needs; it stays at 10 ps.
Setup read better at sign-off: +26.9 ps against the flow's +22.2 ps, and in
final1 +15.1 ps against +10.6 ps, so the ECO's 22 ps margin gives at least
the 20 ps that func SS needs.

Repair cells
------------

``make repair-cells`` on the final layout of release 1.4 (release 1.3's from
runs/power-1.3.rst):

=============================  ===========  ===========
Cells added in layout          Release 1.3  Release 1.4
=============================  ===========  ===========
Setup rebuffering              4,824        4,743
Hold buffers                   1,808        1,542
  scan shift                   164          143
  port                         1,491        1,250
  functional                   153          149
Port buffers                   863          814
Slew and load repair           843          1,010
Clock tree                     1,038        908
Clock gate copies              625          640
Logic rebuilt by repair        413          826
Tie cells                      148          148
All added                      10,562       10,631
=============================  ===========  ===========

Of the port hold buffers, 1,022 sit on the descriptor inputs, whose
first-stage registers stand at the west pins and take ``desc_in_*`` with 0 ps
of outside hold delay.

Checks that missed and weaknesses
---------------------------------

- ``make congestion-compare`` ends in a miss: besides the overflow counts it
  checks that the nets that the ECO rounds routed again lay no more wire east
  of bank 3 than before the port ECO (18_eco), and they lay 98.8 um more
  (58,846.9 um against 58,748.1 um). The check was written for the port ECO
  of release 1.1; it stays in and is listed here.
- The tree stage's rule for late output-port registers follows buffers and
  inverters only (design review, G19).
- The ungated flops at input ports take a delay buffer once the shortfall and
  the room reach 20 ps, while one BUFx2 delays 30.5 ps at SS: the egress
  block-done slots and out_ok came out 22 to 27 ps after the mean at SS
  (within sign-off's 46.9 ps) against the 20 ps aim.
- Placement is chaotic: a change of one anchor moved the worst class of the
  whole layout by up to 30 ps between trials (t41, t42, t44). The closure
  rests on this layout; the detour passes and SLVT gates are there to make
  it less so, but a later netlist change should expect to be judged again.
- The SRAM figures rest on their typical-only models and are estimates.

RTL
---

No RTL changed: the speed grade was met by constraints, layout and cell
choice. The RTL tree is 0e12f50f (``git rev-parse HEAD:rtl``), as at commit
faefcb1, and the freeze is declared again on it (doc/plan.rst, RTL freeze).
The bench, its copies in the lock and the model are unchanged; tb/run_bench.sh,
which is locked, still starts its runs at its own 1.072 ns default, while
design.json's bench runs, which sign-off's power and bench checks use, pass
``+period_ns=0.937``.
