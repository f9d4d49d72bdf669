Spare cells and the metal-only ECO of releases 1.5 and 1.5.1
============================================================

Release 1.5 puts spare cells and metal-programmable revision bits into the
base layers of the 937 ps block and closes the layout again at every target of
release 1.4. Release 1.5.1 then changes the function in metal alone: ``irq``
also follows START_ERR, and the ID reads 0x4C444C02. The plan of both is in
doc/plan.rst, Spare cells and metal-only changes. This record gives the built
spares against that plan, the revision cells, the trials that led to the
layout, the ECO and its checks, and both releases against release 1.4.

Runs
----

``spare1``
    ``make final`` of commit 0b5a19a, the first layout with 44 clusters, and
    ``signoff run --only slack,electrical,clocks`` on it (own folder). 8
    threads.
``anchor1``, ``anchor2``
    The flow of commit 33cd705 with anchors found by query, from the
    placement on, in a folder of its own (6 threads).
``b2``
    ``make final`` of commit 65b9871 (typed anchors, spare sampling by row
    height) and a sign-off run that stopped after its clocks check failed.
``record-1.5``
    ``make final`` and ``make views`` of commit c05ef40, ``make eco-final
    eco-views`` of commit a131582 on that layout, then ``signoff run
    signoff/ldl.toml --record`` and ``signoff run signoff/ldl_eco.toml
    --record`` side by side at 4 threads each. They wrote runs/signoff.csv.
``release-1.5.1``
    ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an empty
    build folder; it gives the verdicts of release 1.5 (the base) and of
    release 1.5.1 (the ECO) (runs/release-1.5.rst, runs/release-1.5.1.rst).

Unless a figure names another run, it comes from record-1.5 or from the
project's reports on its layouts. The SRAM macros have typical timing views
and no power model, so every figure that touches them is an estimate.

Spares against the plan
-----------------------

The spare stage (flow/spares.tcl) ran after the scan stitch and placed 49
clusters of the 15 spares of the plan, with three tie-low cells each. The own
check ``spares`` (scripts/spare_map.py) reads the final DEF.

=====================  =====================  ======================
Figure                 Plan                   Release 1.5
=====================  =====================  ======================
Clusters               every site within      49
                       25 um of each kind
Spares and ties        about 1% to 2%         735 and 147, 1.50% of
                       of the cells           58,652 cells (1.25%
                                              without the ties)
Worst distance of a    25 um                  23.09 um (INVx2, at
site to a kind                                49.7, 83.0 um)
Area                   \-                     96 um2, 0.3% of the core
Fixed, tied, outputs   all                    all
open
Power at the workload  leakage only           under 0.001 mW at TT
=====================  =====================  ======================

runs/ldl_spare_map.png, drawn by scripts/spare_map.py from the same DEF,
maps each site's worst distance to a kind, green to red up to 25 um, with the
clusters framed and the revision cells marked. The widest gaps lie between
the bank channels and the index SRAM's east side, 21 to 23 um from a cluster.

The first layout (spare1) had 44 clusters and the check failed it: the stage
sampled every fourth row by counting row segments, and beside the banks the
macros cut each row into four, so only the west segment was sampled. The
bank channels and the east region between 56 and 98 um lay up to 37 um from
a spare. Counting rows by height added five clusters (design review, G23).

Revision cells
--------------

Each of the eight ID revision bits is a TIEHIx1 and a TIELOx1
(rtl/ldl_rev_bit.sv). Synthesis keeps both under dont_touch, and the spare
stage places each pair side by side in one row beside the inverter of the
read logic that its bit feeds: bit 0's pair at (42.1, 71.0) um, 0.1 um from
its load. The unused tie's output is open. The scan swap stage, which removes
a tie cell that drives nothing, leaves them. ``spares`` reads the byte from
the DEF: 0x01 on release 1.5 and 0x02 on 1.5.1.

The RTL of release 1.5 (rtl/ tree fcf3fd23) differs from release 1.4's
(0e12f50f) in rtl/ldl_rev_bit.sv and the ID's read in rtl/ldl_csr.sv. The
stitched netlist of release 1.5 was proved equal to release 1.4's RTL
(tools/equiv.sh with the 1.4 sources, verdict EQUIVALENT), so the change is
structural. The equivalence reference had to read the tie cells' library.

Placement anchors
-----------------

On the spare netlist the first four placement draws put the index unit east
of the bank interface; the fifth did not, so the placer now has eight. The
anchors were then found by query in place of the typed numbers (commit
33cd705, anchor1): all eight draws put the index unit east. Its netlist ties
it to the egress (157 nets) and the control (130) more than to its SRAM
(34). With the control and the bank interface anchored east of the wall
(anchor2) the third draw passed and the flow closed at +16.3 ps against
+29.4 ps with the typed anchors, on the flow's own extraction. The typed
anchors stay, each labelled in flow/settings.tcl as a floorplan decision or
as release 1.3's mean position (design review, G20).

Clock tree
----------

b2 failed sign-off's port skew at 49.2 ps against 46.9 ps on
u_ingress.write_valid, a port register that the tree stage's split had put
alone behind a BUFx8, under two levels of leaf buffers. A split now leaves a
lone register on its net (design review, G24); 10 single-register splits
went and 18 splits stand.

The tree of release 1.5 against 1.4, sign-off's figures and the project's
clock tree report at SS on the flow's extraction:

==============================  ==============  ==============
Figure                          1.4             1.5
==============================  ==============  ==============
Sign-off clock skew             135.6 ps        88.1 ps
Sign-off port skew, func SS     29.9 ps         36.2 ps
Mean insertion at SS            428.4 ps        427.1 ps
Sink spread at SS, SRAM lead    163.7 ps        111.2 ps
included
Clock pins at TT, register,     49.6 ps         46.4 ps
gate and macro (<= 60 ps)
==============================  ==============  ==============

The skew fell with the ten single-register splits, but the insertion and
the spread are those of release 1.4's tree and stay open (design review,
G17).

Static drop
-----------

The grid, every rail, strap and via, and the macros are the same in the
layouts of releases 1.3, 1.4 and 1.5. The drop follows the load on the
rails' dead ends, where a rail ends at a macro's edge and is fed from one
side. In 1.3, 27 main-tree clock buffers drew 274.7 uW in the ten rows above
the lane strip at bank 3's west edge, because the strip was closed to them;
171 such buffers (1.73 mW) stood above the strip. Release 1.4's tree stage
moved every buffer with three quarters of its loads in the strip into the
strip (design review, G15), which left 18 above it and 43.2 uW at that dead
end. In all three layouts the worst VDD drop is about 0.16 mV for each uW on
the dead-end rail that holds it.

=======  ================  ==================  ====================================
Release  Worst VDD         Place (um)          Load on that dead end
=======  ================  ==================  ====================================
1.3      12.13 mV, 1.73%   (148.15, 56.97)     76.6 uW, clock leaf buffers
1.4      3.72 mV, 0.53%    (129.17, 63.45)     23.7 uW, slew buffers and rebuffers
b2       5.11 mV, 0.73%    (148.20, 60.75)     31.7 uW, inverters and rebuffers
1.5      4.50 mV, 0.64%    (148.12, 57.51)     \-, load_slew36171, bank 3 west edge
=======  ================  ==================  ====================================

The 1.3 and 1.4 rows come from their sign-off runs' drop maps and instance
power read against their layouts; b2 is the layout of commit 65b9871, read
the same way. The spare and tie cells draw 0.094 uW in all on b2, leakage
only, and none stands on the 1,000 worst rail points. The
cells on release 1.5's worst rail were not listed.

Descriptor hold buffers
-----------------------

On b2, 781 hold buffers (439 BUFx2 and 342 BUFx4, 66.9 um2) stood between
the ``desc_in`` ports and the descriptor pipe's first stage, 2.7 a bit; 1.4
had 1,022. The first-stage registers are not clocked late: at FF the 253
behind buffered paths arrive at 222.5 ps on average against a mean of 221.9
ps. Hold compares the reference register's early arrival (206.0 ps) with the
capture register's late one, and the 0 ps outside hold delay leaves that gap,
10 ps of uncertainty and the hold time to the path inside. Without the
buffers hold at FF would be -43.5 ps.

An earlier tap for the 18 western stage-1 gate copies that hold all of them
trades setup for buffers. The figures are an estimate by slack arithmetic on
b2, with the advance scaled from FF to SS by the ratio of the mean arrivals
(1.81), our own timing at both corners:

============  ============  ==============  ==============  ============  ==============
Advance at    Buffers that  Setup SS,       Setup SS,       Scan hops     Port skew at
FF / SS (ps)  could go      input paths     gate enables    under 10 ps   SS (46.9 ps)
============  ============  ==============  ==============  ============  ==============
0 / 0         56            +156.1          +133.1          0             32.4
10 / 18.1     238           +138.0          +115.0          2             38.4
20 / 36.3     402           +119.8          +96.9           4             56.6, 28 over
30 / 54.4     545           +101.7          +78.7           10            74.7, 144 over
40 / 72.5     660           +83.6           +60.6           11            92.9
============  ============  ==============  ==============  ============  ==============

The stage-1 to stage-2 paths gain setup from the earlier launch and keep
+46.1 ps of hold at FF even at 40 ps. Port skew binds from about 20 ps. About
10 ps at FF, worth some 238 buffers, is the practical trade; it is not taken
in this release (design review, G22). Release 1.5 holds 742 hold buffers on
the descriptor paths (make repair-cells).

The ECO
-------

Release 1.5.1's change is a patch set in eco/, which ``make eco-source``
applies to a copy of rtl/, tb/, model/ and tests/reset in build/eco/src:

==========================  ============================================================
Patch                       Change
==========================  ============================================================
eco/rtl.patch               ID_REVISION 8'h01 to 8'h02; irq_reg takes
                            ``irq_en & (done | error | start_err)``
eco/tb.patch                the bench expects 0x4C444C02; a refused START with IRQ_EN
                            raises irq, CLEAR bit 4 drops it, IRQ_EN clear keeps it low,
                            START_ERR with DONE or ERROR, and a START_ERR CLEAR race
                            swept over the START
eco/reset_tb.patch          the reset test expects 0x4C444C02
==========================  ============================================================

The model covers the job stream, not the registers, and needs no patch. The
patched RTL is synthesized (``make eco-synth``) for the equivalence check
alone; no layout is built from it. On the patched copy the bench passes 11
of 11 runs, coverage is 99.2% of the lines and 97.5% of the branches and the mutants 28 of 30 and 17 of 20; the
fault ``irq_term_lost`` (the new term without START_ERR) makes the bench fail
(sign-off faults).

The metal-only stage (flow/eco_metal.tcl) reads the routed base, applies the
ECO file eco/ldl_1.5.1.eco, checks that no cell was added, removed, resized
or moved, reroutes the changed nets with global-route guides on M2 to M4 and
writes the layout. The ECO file lists each edit with its reason:

=====================================  ================================  =====================================
Edit                                   Nets                              Reason
=====================================  ================================  =====================================
spare_c26_and2x2_7 untied              spare_c26_tie_net_1               the spare AND2, 9.4 um from the
                                                                         interrupt's AOI211 (u_csr._562_)
AND2 A, B, Y                           u_csr._058_, u_csr._060_,         inverted DONE and START_ERR into
                                       eco_irq_no_done                   a new net
u_csr._562_ A1 moved                   from u_csr._058_ to               the AOI211 gives not ((A1 and A2) or
                                       eco_irq_no_done                   B or C), so A1 takes START_ERR
Revision bit 0, high to low tie        u_csr._281_                       ID bit 0 from 1 to 0
Revision bit 1, low to high tie        u_csr._295_                       ID bit 1 from 0 to 1
=====================================  ================================  =====================================

The first form of the ECO took ERROR's inverted net, which climbs to M5 in
this layout, and sign-off's frozen check saw its M5 via go. DONE's net stays
within M4 (design review, G25). The router rerouted six nets with wires and
the two open nets of the revision ties; every other net's wiring is
byte-equal in the DEF.

Sign-off's frozen check compares the ECO's final DEF with the base's:

::

    frozen base_layers pass 0 changes
    frozen pins pass 0 changes
    frozen outline pass 0 changes
    frozen layer/V4 .. layer/M7 pass 0 changes (each of V4, M5, V5, M6, V6, M7)
    goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    goals nets_rerouted 6 (at most 6)
    equiv registers 14834 of 14834 registers' next states proved equal to the synthesised netlist
    faults irq_term_lost caught by bench test=errors: irq fell with CLEAR of ERROR while START_ERR is set

The masks that changed are M1 to M4 and V1 to V3. equiv compares the ECO's
netlist with the patched RTL resynthesized, and rtl with the patched RTL
itself; both pass. The own check ``spares`` reads the ECO's DEF with the
used spare named and finds byte 0x02, the used AND2 untied and the other 734
spares tied.

The changed paths have their whole period: on the ECO's own extraction the
worst setup through the changed nets is +1,363 ps at SS (ERROR to
``rdata[2]``, clk_cfg) and the worst hold +36.0 ps at FF (START_ERR to
``refuse_code[3]``); the block's worst slacks are the base's, +26.8 ps setup
and +10.25 ps hold on the flow's extraction.

The revision bits change the constants on the ID read logic, and with them
the timing arcs from ``s_axil_araddr``: the ECO's Liberty models differ from
the base's by up to 15 ps of setup on the address pins. The ECO's models and
hand-off constraints stand in views/eco/; the abstract is shared (design
review, G26).

RTL hashes
----------

=======  ========================  ===========================================
Release  rtl/ tree                 Change
=======  ========================  ===========================================
1.4      0e12f50f                  \-
1.5      fcf3fd23                  revision cells, ID still 0x4C444C01
1.5.1    fcf3fd23 and eco/         eco/rtl.patch applied to a copy by make
=======  ========================  ===========================================

Targets
-------

Release 1.5 is the base, release 1.5.1 the ECO on it; both columns come
from record-1.5 and the project's own checks on its layouts.

==================================  ===================  ===================  ===================  ========
Target                              Release 1.4          Release 1.5          Release 1.5.1        Result
==================================  ===================  ===================  ===================  ========
Setup, func SS, >= +20 ps           +26.9 ps             +30.0 ps             +30.0 ps             met
Setup, every mode and corner        >= 0                 >= 0                 >= 0                 met
Hold, FF, both modes, >= 5 ps       +8.7 ps              +7.8 ps              +7.8 ps              met
period_ns in runs/signoff.csv       0.937                0.937                0.937                met
SLVT <= 28%, RVT >= 30%,            3.9%, 86.5%          3.0%, 88.3%          3.0%, 88.3%          met
  spares counted
Power at the workload, <= 50.0 mW   45.88 mW             45.78 mW             45.78 mW             met
Flops behind a gate, >= 80%         82.5%                82.0% (spare flops   82.0%                met
                                                         as ungated)
Cells in the layout, <= 70,000      57,939               58,652, 882 of them  58,652               met
                                                         spares and ties
Clock pins at TT, <= 60 ps          49.6 ps              46.4 ps              46.4 ps              met
Slew, capacitance, fanout           none over            none over            none over            met
Static drop, <= 2.70% a rail        0.53% / 0.57%        0.64% / 0.63%        0.64% / 0.63%        met
Route, DRC, LVS                     clean                clean                clean                met
Scan-shift hold buffers, <= 400     143                  136                  136                  met
Outline, pins, layers               \-                   unchanged, LEF       frozen base layers,  met
                                                         byte-equal to 1.4's  pins, outline
Port wires, <= 5 fF                 3.94 fF              3.89 fF              3.89 fF              met
views-check, within 3 ps            2.07 ps              1.98 ps              1.98 ps (views/eco)  met
Gate simulation, equivalence,       pass                 pass                 pass                 met
  coverage, mutants
Throughput, lane cycles a 6x6       216                  216                  216                  met
Pivot loop, <= 13 cycles            11                   11                   11 (same RTL)        met
Own checks                          all pass             all pass             all pass             met
Sign-off clock skew                 135.6 ps             88.1 ps              88.1 ps              reported
Mean insertion at SS, project's     428.4 ps             427.1 ps             427.1 ps             reported
  report
Hold buffers on port paths          1,250                1,048                1,048                reported
Trial global route overflow         3,862 gcells,        2,815 gcells,        \-                   reported
                                    4,206 tracks         3,136 tracks
==================================  ===================  ===================  ===================  ========

Power by class on release 1.5 (``make power-breakdown``, sign-off's table at
TT with the workload's activity): clock tree 5.83 mW (12.7%), clock gates
0.75 mW, registers 6.34 mW, combinational logic 4.62 mW, repair cells 3.32
mW (hold buffers 0.34 mW), macros 24.91 mW of which 22.5 mW the
specification's, spare cells and their ties under 0.001 mW; leakage 0.94 mW
in all.

Not done or not checked
-----------------------

- The descriptor hold trade (G22) is not taken; the clock tree's spread and
  skew (G17) and the tree stage's port rule (G19) stay open.
- tb/run_bench.sh, locked and not used by make or sign-off, keeps a 1.072 ns
  default.
- Sign-off's ``[frozen] layers`` names the masks that must stay, so the ECO
  configuration lists V4 to M7; the masks that the plan allows to change (M1
  to M4, V1 to V3) are their complement.
- The cells on release 1.5's worst rail were not listed, and the descriptor
  trade was estimated on b2, not on the release layout.
