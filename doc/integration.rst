Pirapora-LDL integration notes
==============================

``ldl`` is the sparse LDL-transpose engine of the SLAM processor, hardened as
one flat block on ASAP7. It takes a symmetric matrix of pose and landmark
blocks on a 64-bit AXI4-Stream ingress, one packet per supernode, factors it
with two binary32 multiply-add lanes and seven SRAM macros, and returns L and D
by column on a 64-bit egress stream. It is closed at 937 ps on ``clk_core``
(1,066.5 MHz, a quarter of the LPDDR4X-4266 data rate), so it serves the
specification's 933 MHz (1.072 ns) as well, and it is configured over
AXI4-Lite on ``clk_cfg`` at half the core rate.
A 289-bit descriptor bus passes through it in two core cycles. The outline is
223.830 x 140.400 um (31,426 um2) with its origin at the south-west corner,
and the block uses the metal layers up to M7.

What the block does at its ports and registers is given in the interface
notes, and its design in the block plan.

Unless a figure names another run, it was measured on the layout of release
1.6 in its record run from a clean checkout of commit 7893dd9
(runs/release-1.6.rst). Measure again on the layout that you receive if it
comes from another commit (see Clocks).

Changes in release 1.6
----------------------

Release 1.6 is a new layout of the block with the function of release 1.5.1
and three repairs (runs/release-1.6.rst, runs/clocks-1.6.rst). The outline,
the pins, the layers and the abstract (views/ldl.lef) are those of release
1.5. For your top and your software:

- The ID register reads 0x4C444C03. ``irq`` is IRQ_EN and (DONE or ERROR or
  START_ERR), as in release 1.5.1.
- The ingress takes a start beat only at a packet boundary, and keeps its
  place in the input stream through an error, ABORT or core reset (interface
  notes, Integration rules). A value beat of a stopped job whose high word
  reads 0x5354 and the next job's tag no longer passes for that job's start
  beat.
- START is refused with code 6 for the last stopped tag, as before, and for
  every tag stopped since the ingress last took a start beat. Software that
  stops several jobs before their streams are sent must give the next job a
  tag that none of them used.
- Each clock pin feeds one BUFx4 beside it, so both pins load their drivers
  alike, and the tree stage builds both trees with the lane strip open to
  their buffers. Drive both pins from drivers of one size in phase (see
  Clocks). The clock arrivals, the Liberty models and the hand-off
  constraints are new: sign-off's mean arrival of ``clk_core`` at SS is 371.1
  ps (release 1.5: 401.7 ps) and of ``clk_cfg`` 377.6 ps (409.9 ps).
- The spare clusters are placed again by the same rules, so a metal ECO
  written for release 1.5 (eco/) does not apply to this layout.
- Sign-off's timing at 937 ps: setup +25.1 ps at SS (release 1.5: +30.0
  ps), hold +8.7 ps at FF (+7.8 ps), port skew 37.2 ps at SS. The block
  draws 46.48 mW at the bench's workload (45.78 mW), and the static drop is
  0.64% on VDD and 0.56% on VSS (0.64% and 0.63%). The layout has 62,085
  cells (58,652), 2,032 hold buffers of them on port paths (1,048).

Changes in release 1.5.1
------------------------

Release 1.5.1 changes the function of the block in metal alone, on release
1.5's base layers (runs/eco-1.5.rst). The ECO file eco/ldl_1.5.1.eco lists
each edit. For your top and your software:

- The ID register reads 0x4C444C02. Its low byte is the metal revision.
- ``irq`` is IRQ_EN and (DONE or ERROR or START_ERR), still registered on
  ``clk_cfg``. A START that is refused answers SLVERR and now also raises the
  interrupt when IRQ_EN is set, so that a configuration path that posts its
  writes, and never returns the SLVERR, still learns of the refusal. The
  handler reads STATUS: with START_ERR set, the refusal code in bits 15:12
  names the cause, and a write of bit 4 to CLEAR drops START_ERR and, unless
  DONE or ERROR is set, the interrupt. Software that waits for DONE after a
  START must take this interrupt as the end of that START too.
- No pin, port, clock or constraint changes, and no cell is added, removed,
  moved or resized. The masks that change are M1 to M4 and V1 to V3; the
  cell layers and M5 to M7 with their vias are release 1.5's.
- views/ldl.lef serves both releases. The Liberty models and hand-off
  constraints of release 1.5.1 are its own (views/eco/ at commit 4f20154),
  since its revision constants change the setup arcs of ``s_axil_araddr``
  by up to 15.47 ps at SS and 5.52 ps at FF.

Changes in release 1.5
----------------------

Release 1.5 adds spare cells and metal-programmable revision bits to the base
layers (doc/plan.rst, Spare cells and metal-only changes), and closes the
layout again at 937 ps. The function, the ports, the pins and the abstract
are those of release 1.4, and the ID still reads 0x4C444C01. For your top:

- 49 clusters of 15 spare cells (735 spares, 147 tie cells) stand in the
  rows, so that every standard-cell site lies within 25 um of each kind. A
  later change of function can then be made in M1 to M4 and V1 to V3 alone,
  as release 1.5.1 shows. It needs nothing from your top but the metal masks
  of the block, and a new ID byte tells software which metal revision it
  runs on.
- Keep the block's cells as they are: a chip-level fill, decap or repair
  step must treat the spares, their tie cells and the revision cells as
  fixed and dont_touch, and must not remove cells with open outputs.
- The spare flops have tied clocks and join no scan chain, so the chains and
  their lengths are those of release 1.4.
- The spares draw leakage only; the power and drop figures below include
  them.

Changes in release 1.4
----------------------

Release 1.4 closes the same block at 937 ps (runs/speed-1.4.rst). The RTL,
the ports and the function are unchanged; the constraints, synthesis and the
layout were run again. For your top:

- ``clk_core`` is timed at 937 ps and ``clk_cfg`` at 1,874 ps, divided by two
  and in phase as before. A block closed at 937 ps meets the specification's
  1,072 ps too, so the same layout serves the 933 MHz and the 1,066.5 MHz
  memory grades; only the clock you deliver changes. Scan shift stays at
  100 MHz.
- Every port delay in picoseconds, the uncertainties and the derates are as
  in 1.3, counted from the same mean clock arrival, so each port path has
  135 ps less inside the block and the same outside.
- No pin moved or changed layer or size, and views/ldl.lef is byte-equal to
  1.3's. The pin order lists the same places.
- The clock trees are built again: sign-off's mean arrival of ``clk_core`` is
  398.6 ps at SS and 213.2 ps at FF (1.3: 409.3 and 221.9 ps), and that of
  ``clk_cfg`` 413.5 and 221.1 ps (1.3: 411.2 and 218.4 ps). The table under
  Clocks, the hand-off constraints and the Liberty models carry the new
  arrivals.
- The Liberty models views/ldl_ss.lib and views/ldl_ff.lib and the hand-off
  constraints are written again from the new layout at the 937 ps
  constraints; they agree with the block's own timing within 2.07 ps.
- The block draws 45.88 mW at the workload at 1,066.5 MHz with the
  specification's 22.5 mW for the macros (1.3: 43.40 mW at 933 MHz); the
  1.4 layout at 933 MHz was not measured. The static drop is 0.53% on VDD and
  0.57% on VSS (see Power).
- Setup at sign-off is +26.9 ps at SS and hold +8.7 ps at FF in both modes,
  at 937 ps.
- 41 clock gates are SLVT, where a stream port's enable or a long enable
  path needed the shorter setup; the others stay RVT.
- In shift mode the resets are bounded by one shift period from their pins
  (1.3: one functional period), since they are held high there.

Changes in release 1.3
----------------------

Release 1.3 gates the clocks of the block's registers and SRAM macros
(runs/power-1.3.rst). The RTL changed only in the three SRAM wrappers, and
synthesis and layout were run again. For your top:

- No pin moved or changed layer or size, and views/ldl.lef is byte-equal to
  1.2's. The pin stage places the pins from a table frozen from the 1.2
  abstract, so they cannot move with the netlist.
- Clock gates are RVT ICG cells. Synthesis puts one in front of every enable
  group of four bits or more, layout copies a gate beside each cluster of its
  flops, and each SRAM macro is clocked through a gate of its own that opens
  in a cycle that accesses it. 12,232 (82.5%) of the 14,827 flops are behind a gate.
- Every gate's test enable is on ``scan_en``, so scan shift clocks every
  flop, and the SRAM gates open too while ``ce_in`` and ``we_in`` stay low
  (see Scan).
- The clock trees are built again and are deeper behind the gates. The
  insertion delays changed: sign-off's mean arrival of ``clk_core`` is
  409.3 ps at SS and 221.9 ps at FF (1.2: 398.2 and 212.6 ps), and that of
  ``clk_cfg`` 411.2 and 218.4 ps (1.2: 404.9 and 210.9 ps). The table under
  Clocks, the hand-off constraints and the Liberty models carry the new
  arrivals.
- The block draws 43.40 mW at the workload (1.2: 73.17 mW), with the
  specification's 22.5 mW for the macros. The static drop is 1.73% on VDD and
  1.30% on VSS (1.2: 1.99% and 1.50%) (see Power).
- Setup at sign-off is +34.4 ps at SS (1.2: +36.9 ps) and hold +8.3 ps at FF
  in both modes (1.2: +5.2 ps).
- ``s_axis_tvalid`` carries 3.89 fF of port wire at sign-off's extraction
  (1.2: 4.93 fF), since the track beside its run along u_stage1 is kept free.

Changes in release 1.2
----------------------

Release 1.2 rebuilds the layout of release 1.1 (commit 122ce65) from placement
on, with the same RTL, synthesis, outline and pins (runs/recovery-1.2.rst).
For your top:

- No pin moved or changed layer or size, and views/ldl.lef is byte-equal to
  1.1's. views/ldl_pins.rst differs only in the commit that it names.
- The scan chains are stitched again once the clock tree stands, by clock leaf
  from late to early arrival and then by place, with the same lengths and
  inversions as before (see Scan). Take the order from the netlist.
- The clock trees are built again. Their insertion delays moved by up to
  10.4 ps in sign-off's mean arrival (``clk_core`` at SS, now later) (see Clocks), and the hand-off constraints carry the new
  arrivals.
- The Liberty models and the hand-off constraints are rebuilt from the new
  layout, and agree with the block's own timing within 2.23 ps with a BUFx2 driver and 0.98 ps from an ideal edge on the
  28 compared ports.
- The static drop is 1.99% on VDD and 1.50% on VSS, against 2.87% and 1.56% in 1.1.
  Clock buffers no longer stand at the dead ends of the rails beside the
  macros.
- Setup at sign-off is +36.9 ps (1.1: +44.8 ps) and hold +5.2 ps at FF in both
  modes (1.1: +9.8 ps).

Changes in release 1.1
----------------------

Release 1.1 is an ECO of release 1.0 (commit d2f2990) on its routed layout
(runs/eco-1.1.rst). For your top:

- No pin moved or changed layer or size, and views/ldl.lef is byte-equal to
  1.0's. views/ldl_pins.rst differs only in the commit that it names.
- Every signal port's first cell (an input) or last driver (an output) now
  stands at its pin. 13 ``desc_in_data`` inputs had up to 18.2 fF of port wire
  to cells up to 93 um inside; each has a buffer 0.5 um inside its pin, and
  carries at most 1.0 fF. ``s_axis_tvalid`` carries 4.90 fF, along the edge of
  u_stage1 (see Known misses and estimates). The pin capacitance of these
  inputs in the Liberty models dropped accordingly.
- The Liberty models and the hand-off constraints are rebuilt. The models now
  agree with the block's own timing within 2.44 ps with a BUFx2 driver and
  1.02 ps from an ideal edge on 28 ports at SS and FF; in 1.0
  ``desc_in_data[235]`` read 9.0 ps off and ``s_axis_tvalid`` 7.8 ps. The
  8 ps margin that 1.0 asked for on ``s_axis_tvalid`` is no longer needed.
- The clock arrivals that the constraints name moved by at most 0.2 ps; the
  clock trees are unchanged but for two leaf nets routed again.
- Setup at sign-off is +44.8 ps (1.0: +30.0), hold +9.8 ps at FF in both
  modes (1.0: +10.4), the drop and power are unchanged.

Views
-----

``make signoff`` runs the flow to the final layout and its GDS, writes the
views, then runs the whole sign-off and the project's own checks. ``make
views`` alone writes the views from the final layout without running the flow
again. It stops if the
GDS is older than the final layout, in which case you run ``make final`` first.
The text views are copied to views/ and the large ones stay in build/views/.
``make views-check`` compares each timing model with the block's own timing at
its corner.

====================  ============================  ============================================
View                  File                          How it is made
====================  ============================  ============================================
Abstract              views/ldl.lef                 Written from the final layout with the
                                                    pins, the M7 supply straps and an
                                                    obstruction on M1 to M7 over the outline.
Timing model, SS      views/ldl_ss.lib              Characterized from the extracted layout at
                                                    the slow corner against the functional
                                                    hand-off constraints, in a session of its
                                                    own.
Timing model, FF      views/ldl_ff.lib              The same at the fast corner.
Hand-off constraints  views/ldl_func.sdc,           The sign-off constraints of each mode, with
                      views/ldl_shift.sdc           the clock arrivals measured on the extracted
                                                    layout written in for SS and FF.
Parasitics            build/views/ldl_ss.spef,      Extracted from the routed wires, one file
                      build/views/ldl_ff.spef       for each corner. The kit has one RC
                                                    model, so both carry the same wires and
                                                    every corner, sign-off included, is
                                                    timed at that RC.
Netlist               build/views/ldl.v             Written from the final layout, with the
                                                    clock tree, repair buffers and scan chains
                                                    and without taps and fill.
Layout                build/views/ldl.gds           A copy of the final GDS, which merges the
                                                    final layout with the kit's cell layouts.
Pin order             views/ldl_pins.rst            Listed from the final layout by edge, with
                                                    each pin's layer and centre
                                                    (``make pin-order``).
Vt mix                views/ldl_vt_mix.rst          Counted from the final layout by unit
                                                    (``make vt-report``).
====================  ============================  ============================================

The views here are those of release 1.6. Release 1.5.1 has timing models and
hand-off constraints of its own, in views/eco/ at commit 4f20154, because its
revision constants change the setup arcs of ``s_axil_araddr`` through the ID
read logic by up to 15.47 ps at SS and 5.52 ps at FF against release 1.5's
(the first entry of ``s_axil_araddr[9]``'s setup fall constraint reads
131.62 ps in views/ldl_ss.lib and 147.09 ps in views/eco/ldl_ss.lib at that
commit). Release 1.5's views/ldl.lef serves both.

Set ``handoff_corner`` to SS or FF before you read a hand-off SDC. Its clock
ports have no driving cell, because one there would enter every arc of the
timing models, so its clock arrivals count from the pins. The kit has no layout for the SRAM macros, so the GDS holds
them as their LEF abstracts, and your merge and LVS must take them as black
boxes too.

Pins
----

The block's pins sit on its edges, grouped by interface. The north and south
pins stand on M3 and the west and east pins on M4 and M6. The table gives each
group with its span along the edge, measured from the south-west corner. The
full list, with each pin's centre, is in views/ldl_pins.rst.

=====  =====================================  =====  ======  ===================
Edge   Ports                                  Pins   Layers  Span (um)
=====  =====================================  =====  ======  ===================
North  ``s_axis_*`` (ingress)                 67     M3      x 34.533 to 41.733
North  ``m_axis_*`` (egress)                  67     M3      x 165.429 to 171.261
West   ``desc_in_*``                          289    M4, M6  y 55.260 to 85.164
East   ``desc_out_*``                         289    M4, M6  y 55.260 to 85.164
South  ``s_axil_*`` and ``irq``               107    M3      x 0.621 to 78.309
South  ``clk_cfg``, ``rst_cfg_n``,            3      M3      x 103.941 to 104.085
       ``rst_core_n``
South  ``clk_core``                           1      M3      x 111.357
South  ``scan_en``, ``scan_in``               9      M3      x 123.165 to 123.741
South  ``scan_out``                           8      M3      x 151.101 to 154.485
=====  =====================================  =====  ======  ===================

The ingress pins lie over the staging SRAMs and the egress pins over the egress
unit east of the bank wall, so keep the stream sources and sinks near those
stretches of the north edge. The AXI4-Lite pins face the CSRs in the
south-west corner.

Clocks
------

Derive ``clk_cfg`` (1.874 ns) from ``clk_core`` at your clock controller,
outside the block, so that it rises with every other rising edge of
``clk_core``. The block times the two as one synchronous pair with no clock
groups, and the paths between its CSRs and its core rely on that phase.

Deliver both clock ports in phase at the pins, each from a driver of the same
size. Each clock pin feeds one BUFx4_ASAP7_75t_R beside it, so both pins load
their drivers alike (0.59 and 0.60 fF at SS, 0.67 fF at FF in the Liberty
models), and drivers of one size whose inputs switch together put both pins in
phase. The block was signed off with a BUFx2_ASAP7_75t_R on each clock pin,
both driven in phase, which puts both pins 2.3 ps (SS) and 1.2 ps (FF) after
the drivers' inputs. The paths between the two clocks keep their slacks
within 1.4 ps when the clocks rise together at the pins instead
(runs/clocks-1.6.rst).

Each clock has its own tree inside the block, behind its port buffer, with
964 buffers and 1,330 clock gates on ``clk_core`` and 31 buffers and 5 gates
on ``clk_cfg``, the buffers behind the gates included. The SRAMs hang on the
``clk_core`` tree ahead of the registers, to give their read paths time and
to spare hold buffers at their inputs. The ``clk_cfg`` tree is balanced to
the insertion delay of ``clk_core`` by buffers behind its port buffer.

The table gives the insertion delays on the release 1.6 layout, with the last
ECO stage's extracted parasitics and the functional constraints, counted
like sign-off's from the inputs of the drivers on the clock pins. Minimum,
mean and maximum come from the project's clock tree report and are late
arrivals with the 5% late derate. Sign-off's mean is taken midway between
early and late over the registers by the sign-off command's own procedure,
in the record run of 1.6. The hand-off constraints give the late and early
arrival of the register nearest that mean, from the pins, and the port
budgets count from those arrivals.

========  ======  ================  ========  =========  ========  ========  ================
Clock     Corner  Sinks             Min (ps)  Mean (ps)  Max (ps)  Sign-off  Hand-off late,
                                                                   mean      early (ps)
                                                                   (ps)
========  ======  ================  ========  =========  ========  ========  ================
clk_core  SS      14,715 (7 SRAMs)  347.1     400.8      483.5     371.1     394.3, 335.1
clk_core  FF      14,715 (7 SRAMs)  196.5     229.4      277.5     213.8     228.1, 192.1
clk_cfg   SS      378               397.4     403.2      405.4     377.6     396.8, 345.8
clk_cfg   FF      378               213.2     218.4      221.1     205.4     215.6, 188.3
========  ======  ================  ========  =========  ========  ========  ================

The two clocks agree at the registers within 6.5 ps at SS and 8.4 ps at FF in
sign-off's means, and within 2.5 and 12.5 ps in the late arrivals of the
hand-off constraints. The earliest ``clk_core`` sinks are SRAMs, which are
clocked ahead of the registers' mean by 13 to 54 ps at SS.

Balance your tree so that the registers that exchange data with the block are
clocked at the hand-off arrival of their own clock, at SS and at FF: the late
figure for setup and the early one for hold, as the hand-off constraints
apply them. To measure the insertion delays again on another layout, run the
report once a corner::

    CLOCK_CORNER=SS CLOCK_SDC=constraints/ldl_func.sdc CLOCK_DEF=build/ldl/final.def \
        CLOCK_SPEF=build/flow/23_eco.spef PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
        openroad -no_init -exit scripts/clock_tree_report.tcl

The block was closed with the clock uncertainties below in both modes, with
5% on-chip variation on cells and nets and 10% on the SRAMs' own delays. They
must cover the jitter at the clock ports and any skew between the two ports.

========  =========  ========
Clock     Setup      Hold
========  =========  ========
clk_core  32 ps      10 ps
clk_cfg   45 ps      10 ps
========  =========  ========

Resets
------

Each reset is asynchronous at its pin and passes through two flip-flops on
its own clock, which assert and release it synchronously. You can drive either
reset from any domain, and no budget applies to it. Hold each one low for at
least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Reset
     - Minimum length
     - Effect alone
     - First access after it
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Two cycles after assertion the job and the descriptor pipe are cleared
       and ``s_axis_tready``, ``m_axis_tvalid`` and ``desc_out_valid`` are
       low. STATUS shows CORE_RESET, START and job register writes answer
       SLVERR, and a running job is marked stopped with its tag. The ingress
       keeps its place in the input stream.
     - Read STATUS until CORE_RESET is 0, then write the job registers and
       START. If a job was running, START with its tag is refused with code
       6 as the interface notes' Integration rules give, so give the next job
       a new tag. Its search drops the stopped job's remaining beats. The
       first egress beat is a status beat with code 0xFF, tag 0 and column
       0xFF, and ``s_axis_tready`` stays low until START is accepted.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - The CSRs, ``irq`` and the AXI4-Lite handshakes are reset, and the
       record of stopped tags is cleared. The core sees no command. A running
       job goes on but loses its DONE or ERROR, and its tag is not recorded
       if it then stops.
     - The AXI4-Lite ready outputs rise two ``clk_cfg`` cycles after release.
       The registers are back at their reset values, except COLS_DONE and
       ERR_COL, which keep the core's values, so write the job registers and
       IRQ_EN again. Learn the end of a job that was running from the egress
       stream, and wait for its last packet before START. No tag is refused,
       so give the next job a tag that no stopped job still waiting on the
       ingress used.
   * - Both
     - 4 ``clk_cfg`` cycles
     - Both of the above, and the ingress takes the next beat as standing at
       a packet boundary, as after power-up.
     - Read STATUS until CORE_RESET is 0, then write the job registers and
       START. No tag is refused after both resets, so give the next job a
       tag that the stopped job did not use, and restart the stream source
       with the block. The first egress beat is the reset status beat, and
       ``s_axis_tready`` stays low until START is accepted.

Clear a hung job with ABORT rather than with a core reset, because ABORT
does not touch the descriptor bus.

Descriptor bus
--------------

``desc_out_*`` repeats ``desc_in_*`` two ``clk_core`` cycles later, through
two register stages. The data registers load only with valid, so
``desc_out_data`` and ``desc_out_sideband`` hold their last valid value while
``desc_out_valid`` is low. Hold ``desc_in_valid`` low while ``rst_core_n`` is
asserted and for three ``clk_core`` cycles after it is released. The two
descriptors in flight when a core reset begins still come out, because
``desc_out_valid`` falls two ``clk_core`` cycles after ``rst_core_n`` falls,
so do not send them again.

The bus enters on the west edge and leaves on the east edge in a 30 um band
centred on the die's mid-height (70.2 um). Each ``desc_in`` bit and its
``desc_out`` bit stand at the same height and on the same layer, 145 of them
on M4 and 144 on M6, so the neighbours on either side can line their pins up
with the block's. The bus has the same budget of 430 ps outside the block at
its inputs on the west edge and at its outputs on the east edge.

Port budgets
------------

A budget counts from the mean clock arrival at the block's registers (see
Clocks). An input budget is the longest time your logic may take from that
clock edge to the block's pin. An output budget is the time that your logic
keeps for itself from the pin to the next edge at your registers, their setup
included. The minimum is 0 ps on all ports, so hold is met when your registers
are clocked at the block's mean arrival. Sign-off takes the register whose
arrival is nearest the mean as the reference, with its late arrival for the
maximum delays and its early arrival for the minimum ones.

=========================================  ========  ==========  ===========
Ports                                      Clock     Input (ps)  Output (ps)
=========================================  ========  ==========  ===========
``s_axis_tdata``, ``s_axis_tlast``,        clk_core  540         540
``s_axis_tvalid``, ``s_axis_tready``
``m_axis_tdata``, ``m_axis_tlast``,        clk_core  480         480
``m_axis_tvalid``, ``m_axis_tready``
``desc_in_*``                              clk_core  430
``desc_out_*``                             clk_core              430
``s_axil_*``                               clk_cfg   1,070       1,070
``irq``                                    clk_cfg               1,070
``scan_en``                                clk_core  100
``scan_in[6:0]``, ``scan_out[6:0]``        clk_core  400         400
``scan_in[7]``, ``scan_out[7]``            clk_cfg   400         400
=========================================  ========  ==========  ===========

The table holds in the functional mode. In the shift mode each port has
2,000 ps of the 10 ns period. Each signal input was timed as driven by a
BUFx2_ASAP7_75t_R and each output with a load of 5 fF, so drive the signal
inputs at least that strongly and load no output with more. Drive the two
clock pins as Clocks says.

Scan
----

Eight scan chains of SDFH flops are stitched after placement and stitched
again once the clock tree stands: each runs through the groups of flops behind
one clock gate, or under one leaf where no gate is, from the latest to the
earliest, and within a group from flop to nearest flop, with a flop near the
mean arrival at each end.
Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the ``clk_cfg`` flops,
and chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The four reset
synchronizer flops stay out of the chains, and the SRAM wrappers hold the
macros' enables off while ``scan_en`` is high. Every clock gate opens while
``scan_en`` is high, so shift clocks every flop and every macro.

To shift, run both clock ports at 100 MHz in phase, with ``scan_en`` high and
both resets held high. Capture runs on the functional clocks with ``scan_en``
low. ``scan_en`` reaches the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree of its own. Hold it low in operation,
as sign-off does when it times the functional mode.

The chains run through the flops' inverted outputs, so a chain inverts when
an odd number of inversions lies between its ends. On the layout of release
1.6 (commit 7893dd9) the chains were:

=====  ========  =====  =========
Chain  Clock     Flops  Inverting
=====  ========  =====  =========
0      clk_core  2,100  no
1      clk_core  2,101  yes
2      clk_core  2,101  yes
3      clk_core  2,101  yes
4      clk_core  2,101  yes
5      clk_core  2,101  yes
6      clk_core  2,101  yes
7      clk_cfg   376    no
=====  ========  =====  =========

The order and the inversions change with each layout, so take them from the
netlist that you receive. The flush test (``tests/scan/run_scan.sh NETLIST``)
traces the chains in a netlist, then shifts 64 bits (0011 repeated, then its
complement) through all eight at once at the shift period and compares each
bit at ``scan_out`` one chain length later, allowing for the chain's
inversion. It runs without cell delays, so it checks the chains' order and
connections, and the shift mode's constraints check their timing at sign-off.
On the final netlist of release 1.6 all eight chains passed with none of
their 64 bits wrong (own check scan_shift of its record run).

Power
-----

The block is fed through its M7 straps, which are its supply pins. Each net
has 21 straps, 0.544 um wide at a pitch of 10.8 um, that run the full height of
the block. The VSS straps are centred at x = 0.300 + 10.8 k um and the VDD
straps at x = 3.000 + 10.8 k um (k = 0 to 20), so each VDD strap lies 2.7 um
east of a VSS strap. Each M7 strap lies over an M5 strap of its own net
(0.12 um, 5.4 um a net), and the two meet in a via stack at every M6 strap
(0.288 um, 10.8 um a net, narrowed to 0.16 um across the descriptor band). The
block obstructs M1 to M7 over its whole outline, so your grid reaches it on M8
and M9.

Run your M8 straps across the block and place V7 vias wherever an M8 strap
crosses an M7 strap of its own net. Your M9 feeds M8 as it does elsewhere. The
grid generator's default via arrays above M6 break the kit's spacing rule, and
the block's V6 arrays needed a cut pitch of 0.08 um, so set a cut pitch for
your V7 arrays as well. The platform gives M8 and M9 no resistance, so set it
before you run the router's drop analysis at the top.

The record run of 1.6 gave the sign-off drops below at 0.7 V, and ``make
ir-cts`` in the CI run of commit 7893dd9 the router's estimate once the clock
tree stands (Static drop of the power grid). The sign-off ir check holds each
M7 strap at the supply over its whole length.

========================  ================  ================  ==========================
Analysis                  VDD               VSS               Worst place
========================  ================  ================  ==========================
Router's estimate at the  0.62%             1.08%             clkbuf_leaf_34_clk_core
clock tree                                                    (212.2, 13.2) um; u_stage0
                                                              for VSS
Sign-off ir check         0.64% (4.48 mV)   0.56% (3.93 mV)   clkbuf_1_0_0_clk_core
                                                              (133.7, 64.5) um;
                                                              clkbuf_leaf_17_clk_core
                                                              (143.3, 70.7) um for VSS
========================  ================  ================  ==========================

The SRAM models carry no power, so both figures take the macros at the
specification's powers (4.0 mW a factor bank, 2.5 mW a staging SRAM and 1.5 mW
for the index SRAM, 22.5 mW in all) and are estimates. The block drew 46.5 mW
at the bench's workload at 1,066.5 MHz in the record run of 1.6 (release
1.5: 45.8 mW; release 1.3: 43.4 mW at 933 MHz; release 1.2: 73.2 mW). The
spare cells draw leakage only, under 0.001 mW.

The limit is 3% a rail (21 mV) at the cells, and the two levels divide it
between them. The block's figure counts from its M7 straps, so the drop of your grid
from the bumps to those straps, and along M7 between your M8 straps, comes on
top of it. With the sign-off figures above, your grid has 2.36% (16.5 mV) left
on VDD and 2.44% (17.1 mV) on VSS at the block. The rails end at each macro's
side edges and are fed from one side only there, so the top's own drop near
the macros counts most.

Known misses and estimates
--------------------------

The whole sign-off run of release 1.6 passed at 937 ps, and every one of the
project's own checks with it (runs/release-1.6.rst). Three figures stand
close to their limits:

- ``s_axis_tvalid``'s pin stands 29 nm west of u_stage1's obstruction, so its
  wire must run 42 um down the macro's edge on M3 before any via fits. Its
  first cell stands where the macro ends, the next M3 track beside the run is
  kept free of other nets, and the port carries 3.80 fF on the flow's
  extraction (limit 5 fF). A move of that pin 0.2 um west, if your floorplan
  ever allows one, would free it.
- The block's hold slack is +8.7 ps at FF, from the control's write data
  into the index SRAM. That covers the 4 to 6 ps by which a top's flat timing
  reads hold inside a block worse than the block alone with little to spare,
  so time the block flat at the top where you can.
- The block's worst setup is +25.1 ps at SS, from ``s_axis_tdata`` into the
  ingress state register. The stream ports keep the specification's 540 ps
  outside the block; keep the stream source's clock-to-output and wire within
  that budget at 937 ps.

Every clock pin of a register, a clock gate or a macro sees at most 53.7 ps at
TT on the flow's extraction (limit 60 ps), and sign-off reads the registers'
at most 28.8 ps.

The SRAM macros have typical timing views only, derated by 10% at each
corner, so the slack of a path into or out of an SRAM is an estimate. The drop
figures and the block's power rest on the specification's macro powers and are
estimates too.
