Pirapora-LDL design review
==========================

The plan was reviewed against the requirements, the ASAP7 cell and macro
views and the sign-off checks, by working concrete cases through it. Each row
below gives a failing case that the review showed, its severity, the fix now
in the specification (doc/plan.rst and doc/interface.rst), and the test or run
that covers it. Bench runs are named by their plusargs (tb/README.rst).

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Holding the whole job in the factor store: 10 poses and 60 landmarks
       need about 1,200 words for the landmarks alone, against 1,024, and 366
       structure words against 256, so an ordinary window is refused.
     - high
     - Supernodes are streamed. The store and the index SRAM hold only the
       live set, counted in 85 slots, checked at START (JOB_LIVE) and at run
       time (LIVE_OVERFLOW).
     - ``+test=review`` R1: slam_r1 completes and matches the model; JOB_LIVE
       of 86 is refused with code 4.
   * - R2
     - If supernode j+1 overlaps j, it can read a target that j is still
       updating in a lane and later overwrite j's result.
     - medium
     - Supernode j+1 starts only after every lane result of j has been
       written, so no target is in flight across supernodes.
     - ``+test=review`` R2: shared_r2 matches the model.
   * - R3
     - START is one ``clk_cfg`` cycle, seen on two core edges, so it is taken
       twice, and an event returned as a toggle can be lost.
     - medium
     - The core edge-detects every command and holds every event for exactly
       two core cycles. No toggles.
     - ``+test=csr`` in both clock alignments: START, ABORT and CLEAR act
       once; DONE, ERROR and ``irq`` are seen once.
   * - R4
     - The loop table read the register file inside the first compute stage
       twice; registered, the loop is 12 cycles, not 10.
     - medium
     - d_c is forwarded into the reciprocal's input register, u is presented
       to lane 0 as the reciprocal finishes, and every read is registered.
     - Assertion in ldl_pivot (at most 13 cycles) during every bench run;
       the pivot unit bench prints the measured loop; placed timing of the
       pivot and lane 0 paths.
   * - R5
     - Two structure words arrive a beat and the index SRAM takes one a
       cycle, so half are lost at full stream rate.
     - low
     - Structure words are staged and copied one a cycle.
     - ``+test=review`` R5: a many-block case at full stream rate matches.
   * - R6
     - A core reset after beat 100 of 400: the restarted ingress parses the
       rest as a new job, and the cut egress packet joins the next job's.
     - high
     - Start beat with code and tag; the ingress waits for START and drops
       beats up to the start beat with the new tag; every packet ends with a
       status beat, and a reset status beat goes out first after a reset.
     - ``+test=reset`` R6: core reset mid-ingress and mid-egress, then the
       next job matches.
   * - R7
     - With the core in reset a START write completes with OKAY and is lost.
     - medium
     - The CSRs see the core's synchronized reset, show CORE_RESET and refuse
       START and job writes with SLVERR.
     - ``+test=reset`` R7: each reset alone and an access in the first cycle
       after it ends.
   * - R8
     - A synchronously asserted reset left handshakes live for two or three
       cycles, and a one-cycle ``rst_cfg_n`` could be missed.
     - medium
     - Each reset has a minimum length (4 cycles of its clock) that covers
       its synchronizer, and the synchronized reset gates the handshakes.
     - ``+test=reset_min`` R8: minimum-length resets, alone and together,
       from a random start and in each cycle of a transfer between the
       clocks; the four-state reset simulation.
   * - R9
     - ``desc_in`` has no ready, so a core reset drops the front end's
       descriptors.
     - medium
     - ABORT clears a hung job and leaves the descriptor pipe alone; the
       sender holds valid low through a core reset and three cycles after;
       the two descriptors in flight still come out, because
       ``desc_out_valid`` falls two cycles after the reset does.
     - ``+test=desc`` R9: traffic through ABORT (no loss) and a core reset;
       latency exactly two cycles.
   * - R10
     - A pivot of 1.5 x 2^126 gives a flushed reciprocal, so the column's L is
       zero and the job ends DONE; infinite and NaN pivots likewise.
     - low
     - Error codes PIVOT_NONFINITE and PIVOT_HUGE; the reciprocal is tested
       at the extreme exponents and on special inputs.
     - model/test_recip.py (every mantissa, extreme exponents, specials);
       ``+test=errors`` with err_zero, err_nonfinite and err_huge.
   * - R11
     - Without a write mask, writing one value of a four-value word is a
       read-modify-write on a single-port bank.
     - medium
     - Every write is a whole word: blocks are padded to whole columns and
       D and 1/D are written once with the diagonal slot's columns.
     - ``+test=workload``: update_cycles with the write traffic included;
       mutants on ldl_bank.
   * - R12
     - The bank wall is 107 um wide and the lanes and pivot would fill the
       strip under it to 93%.
     - high
     - Lanes and pivot spread along the south strip, CSRs in the south-west,
       regions held to about 65%.
     - scripts/check_floorplan.py in CI; placed timing and the congestion
       map of the first placement (runs/).
   * - R13
     - A 3x3 target gives each of three lanes three entries, reissued every
       three cycles against a longer FMA latency.
     - medium
     - Every frame issues the full 6x6 entry set per phase (entries outside
       the block are skipped in place), so an entry is reissued every
       36/LANES cycles, at least 9, against the lane's 5.
     - ``+test=review`` R13: small_r13 matches the model.
   * - R14
     - Units off the critical list give at most 23% of the cells, so the RVT
       floor had no source.
     - medium
     - RVT for flops, the clock tree, hold buffers and non-critical units;
       LVT only in lanes, pivot and bank interface; SLVT by repair only.
     - scripts/vt_mix.py by unit at synthesis and at placement.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that asserts at once can fall within a cycle and be sampled
       as it changes by the other domain and by the neighbours at the ports.
     - high
     - Both resets are asserted and released synchronously through two
       plain flops, whose output gates the ports, resets the logic and is
       what the CSRs see; the minimum length includes those cycles.
     - ``+test=reset_min``; the crossings check of the sign-off.
   * - S2
     - A packet cut by a reset or an error can merge with the next one, or
       pass as complete when the status beat fills its last data beats.
     - high
     - Every packet ends with a status beat that alone carries tlast and is
       not counted in the header's length; a reset status beat goes first
       after every core reset.
     - ``+test=reset`` and ``+test=errors``: a cut packet is found by its
       length.
   * - S3
     - Slots freed by egress alone can be freed before their last update
       read, or held so long that a legal job overflows.
     - high
     - A slot is freed only after both its last update read and its egress;
       allocation stalls while slots await release, and LIVE_OVERFLOW is
       raised only when none does.
     - ``+test=backpressure`` with long ``m_axis_tready`` gaps on dense11;
       err_live.
   * - S4
     - After a stop, the ingress drops the next job's start beat because the
       tag register still holds the stopped job's tag, and the next job hangs.
     - high
     - After any stop or core reset the ingress holds tready low until the
       next accepted START, and START refuses the stopped job's tag.
     - ``+test=abort``: an error with the next job queued, then START with a
       new tag completes.
   * - S5
     - A supernode that passes the START check can still exceed the 256-word
       staging SRAM.
     - medium
     - JOB_STAGE bounds the largest staged supernode at START, a supernode
       holds at most 12 off-diagonal blocks, and a packet over 256 beats
       stops the job with STAGE_OVERFLOW.
     - ``+test=errors`` with err_stage; JOB_STAGE 257 refused with code 5.

Findings of the layout runs
---------------------------

These came from the sign-off runs of the routed layout, after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Static drop of 5.04% on VDD against the 3% limit, at the foot of
       bank 3 in the descriptor band, where the M5 straps hung 43 um from
       the nearest M6 strap.
     - high
     - Narrow M6 straps (0.16 um) cross the band at the grid pitch, and each
       M7 strap lies over an M5 strap of its net. The grid is derived in the
       plan (Power grid).
     - The sign-off ir check; ``make ir-cts`` in CI (runs/ir-1.rst).
   * - L2
     - The minimum-reset run failed at gate level on the final netlist only,
       with a descriptor "corrupted near a core reset".
     - medium
     - The bench drove ``scan_en`` at random, which in the netlist shifts
       every scan chain. The bench holds it low, and the interface notes say
       that it must stay low outside shift mode.
     - The sign-off gatesim check, all starts (runs/gatesim-1.rst).
   * - L3
     - Two desc_out nets missed the 0.32 ns slew limit: the ECO sized its
       new buffer from an estimate of a wire that the router laid over bank
       3 with three times the capacitance.
     - medium
     - A second ECO round, judged on the wires extracted after the first.
     - The sign-off electrical check (runs/route-2.rst).
   * - L4
     - Hold of +2.3 ps at sign-off, a few ps better than a top's flat timing
       would read it.
     - medium
     - Hold repaired to 10 ps at the tree and at global route and to 7 ps in
       the ECO, after the clock buffers change size. Surplus hold buffers
       are taken off paths that miss setup.
     - The sign-off slack check, hold at FF in both modes
       (runs/route-2.rst).
   * - L5
     - Four SRAMs were estimated to lead their registers by less than the
       planned 22 ps.
     - low
     - Each SRAM's lead and the slack into and out of it are reported on
       the extracted layout, and the lead needed is derived in the plan
       (Clock tree).
     - ``scripts/clock_tree_report.tcl`` in ``make signoff``.
   * - L6
     - 54 compare points of the pivot unit rest on random cycles in the
       sign-off rtl check, not on a proof.
     - low
     - The three multiplier registers of the reciprocal are proved cone by
       cone, by a unit-level equivalence proof and by applying every input
       pattern; a changed gate in each cone is caught (runs/equiv-pivot.rst).
     - ``make equiv-pivot`` and ``make equiv-pivot-fault``.
   * - L7
     - Port buffers stood up to 70 um from their pins after detailed
       placement, and timing repair removed some, so the Liberty models
       differed from the block's timing by up to 8 ps on long port wires.
     - medium
     - Port buffers join the lane strip where their pin lies in it, stand
       firm while placement is improved, and are kept.
     - ``make views-check`` (runs/views-1.rst).
   * - L8
     - Release 1.0's Liberty models read 13 descriptor inputs up to 9.0 ps
       off the block's own timing with a BUFx2 driver (desc_in_data[235]);
       the model comparison sampled 17 ports and saw only s_axis_tvalid.
       Timing repair had replaced their port buffers by cells up to 93 um
       from the pins, leaving up to 18.2 fF of port wire.
     - high
     - A port ECO stage puts a buffer 0.5 um inside each pin whose cell
       stands over 5 um away, sized to its load; the comparison now takes
       every port that carried over 2 fF in 1.0.
     - ``make views-check`` (28 ports) and ``make port-wires`` among the own
       checks (runs/eco-1.1.rst).
   * - L9
     - s_axis_tvalid's port carried 13.1 fF: its pin stands 29 nm from
       u_stage1's M1 to M4 obstruction, so its wire can take no via until the
       macro ends 42 um south, and the route went down that edge and back up
       to the port buffer at the pin.
     - medium
     - The port's buffer stands where the macro ends, so only the run along
       the edge is port wire: 4.90 fF at sign-off's extraction, 2.44 ps of
       model difference. The pin could not move in this release; the pin
       placement should keep ingress pins off the staging SRAMs' edges when
       the pins may next move.
     - ``make port-wires`` (limit 5 fF, margin 0.10 fF) and ``make
       views-check`` (runs/eco-1.1.rst).
   * - L10
     - Three hold buffers sat on the worst setup path of 1.0
       (s_axis_tvalid to u_ingress.write_data[36]); without them hold into
       that register is -12.8 ps at FF, with them +31.5 ps. The tree stage
       added them on estimated clock arrivals, and the ECO took surplus hold
       buffers only off paths that missed setup.
     - low
     - The port stage takes off every hold buffer on a port path whose hold
       slack at each corner, less its delay there, keeps the 7 ps margin plus
       3 ps: 264 of 830 came off, one of the three among them.
     - ``make hold-without``; sign-off slack, hold +9.8 ps at FF in both
       modes (runs/eco-1.1.rst).
   * - L11
     - The ECO's hold repair also pads endpoints that meet the margin
       narrowly; a third round with it put 181 buffers back on the paths
       that the port stage had just cleared.
     - low
     - ECO rounds after the port stage repair hold only where it misses; the
       two rounds of 1.0 keep the padding, so the 1.0 layout rebuilds equal
       (same DEF hash).
     - ``make final`` (``19_eco`` log); runs/eco-1.1.rst.
   * - L12
     - A trial global route on a routed database reused the old congestion
       markers, so two layouts compared equal whatever they held.
     - low
     - The trial route takes up every signal wire in its session first; the
       ECO's own effect is judged from the wire that its changed nets lay in
       the congested area, which must not grow.
     - ``make congestion-compare``, which also sees a reversed pair fail.
   * - L13
     - The release 1.0 picture, pin order and Vt-mix report named commit
       a90cee3, not the release run.
     - low
     - Release 1.1 draws them in its record run and shows by the final DEF's
       hash that the release run rebuilt the same layout.
     - runs/release-1.1.rst.
   * - L14
     - The views' notes of 1.0 counted 16 inputs over 10 fF of port wire,
       eight scan_in pins among them, from an earlier layout; on 1.0 itself
       8 ports carried over 10 fF and 12 over 5 fF, all inputs, and no
       scan_in over 0.15 fF.
     - low
     - Every signal port's wire is now measured on the final layout by a
       script among the own checks, and the notes give its figures.
     - ``make port-wires`` (runs/eco-1.1.rst, Port wires of release 1.0).
   * - L15
     - Timing repair added 11,710 cells to 1.0 (15% of the layout), 9.6% of
       them SLVT, with no breakdown of why.
     - medium
     - A report breaks them down by kind, hold path class and unit: half of
       the hold buffers sit on scan shift paths, and setup rebuffering is the
       largest kind (5,685). A report only; the cut is the next job.
     - ``make repair-cells`` (runs/eco-1.1.rst, Repair cells).
   * - L16
     - The scan chains were stitched after the first placement, by place and
       clock port only. 2,011 hold buffers sat on shift paths: every one
       between two clock leaves, where the clock gap was 6.4 ps at the median
       under one gate and 18.2 ps across gates. Neighbours on one leaf kept
       at least 18.0 ps without buffers.
     - medium
     - The new stage 13_scan_order stitches the chains again on the built
       tree, from late to early leaves and then by place, with balanced
       lengths and a flop of a leaf near the mean arrival at each end. Hold
       buffers, not lock-up latches, cover the few hops to a later leaf.
     - ``make scan-diagnosis`` on 1.1; scan_shift own check and sign-off's
       shift mode (runs/recovery-1.2.rst).
   * - L17
     - The clock tree and global route stages repaired hold with a 10 ps
       margin on estimated wires; at sign-off 880 of 1,116 buffered scan
       pairs met hold without their buffers.
     - medium
     - Hold is repaired before routing only where it misses, and to the 7 ps
       margin only on extracted wires. The recovery stage takes off every
       hold buffer whose path keeps the margin at each corner without it.
     - ``make repair-cells`` on 1.1 and 1.2 (runs/recovery-1.2.rst).
   * - L18
     - The worst drop (2.87% on VDD) sat at the dead end of the rails beside
       bank 3's west edge, fed by one M5 strap, with a clock leaf buffer on
       it.
     - medium
     - The clock tree stage moves each clock buffer between a macro's side
       edge and the farther of the two nearest straps past that strap.
     - ``make ir-cts`` (2.92% to 1.43%) and sign-off ir
       (runs/recovery-1.2.rst).
   * - L19
     - The router's power recovery changed no cell of this design, and the
       layout's repairs had made 8,163 synthesized cells larger or faster.
     - low
     - The recovery stage takes setup buffers off and cells to a higher
       threshold voltage where the extracted slack keeps 30 ps, each taken
       back on a path under it.
     - ``20_recover`` log; Vt-mix own check (runs/recovery-1.2.rst).
   * - L20
     - Leaves of 30 sinks left 30 register clock pins over sign-off's 60 ps
       at TT, because sign-off's extraction reads leaf edges slower than the
       flow's, and the chains' first flops on the latest leaf broke port
       skew.
     - medium
     - Leaves are back at 20 sinks, and the chain ends come from leaves near
       the mean arrival.
     - Sign-off clocks in record-1.2a and check-1.2b, then in the release
       run (runs/recovery-1.2.rst).
   * - L21
     - The reset simulation took a beat offered at the edge where the core
       reset synchronizer asserts, before the logic is in reset, as the first
       beat after the reset, and failed on one random start of the 1.2
       netlist whose shifted state had an egress beat in flight.
     - low
     - The test checks the first beat after that edge. The case is kept as
       the random start with seed 1.
     - reset_netlist own check (runs/recovery-1.2.rst).
   * - L22
     - The port stage put ``scan_in[0]``'s new buffer at its south pin, inside
       the lane strip, and legalization pushed it 58 um north, leaving 9.2 fF
       of port wire.
     - medium
     - A port buffer placed in the strip joins the strip's group, and stands
       0.9 um from its pin with 0.15 fF.
     - ``make port-wires`` among the own checks (runs/recovery-1.2.rst).
   * - L23
     - Hold at FF read +3.3 ps at sign-off on the layout of 43cb8cb, on the
       descriptor pipe's path from the registers behind one clock gate to
       those behind the other, which the flow's extraction read at its 7 ps
       margin.
     - low
     - None beyond the rebuilt layout, which reads +5.2 ps on the same pair
       of gates; the integration notes ask the top to time those paths flat.
       A wider ECO margin on paths between the two gates would give more.
     - Sign-off slack, hold/func/FF (runs/recovery-1.2.rst).

Findings of the clock-gating work
---------------------------------

These came from the release 1.2 sign-off run and from the layouts of release
1.3 (runs/power-1.3.rst). The RTL freeze was lifted for clock gating alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Each SRAM macro drew 2.51 mW at its clock pin (1.345 pJ an edge, on
       every edge), 17.6 mW for the seven, while its ``ce_in`` was high in
       1.1 to 10.3% of the cycles at the workload.
     - high
     - Each wrapper clocks its macro through an ldl_clock_gate opened by
       ``ce_in`` and by ``scan_en`` (commit faefcb1). Layout sizes the gate
       to ICGx5 and hangs it on an early tap.
     - Sign-off power, macros by instance in ``make power-breakdown``; the
       bench and both equivalence checks.
   * - G2
     - 12,240 of the 14,827 flops loaded through an enable multiplexer and
       drew 13.1 mW of the 16.9 mW in registers, while their outputs changed
       in about 1% of the cycles. Synthesis kept every register with its
       enable cells and barred clock gates.
     - high
     - Synthesis gates every enable group of four bits or more with an RVT
       ICGx4 (804 gates, up to 16 flops each). Layout moves their test pins
       from a tie cell to ``scan_en``.
     - Own check clock_gating (82.5% of the flops behind a gate, fails on a
       gate taken out); sign-off equiv and rtl.
   * - G3
     - tests/reset read ``core_since`` at the same rising edge at which
       another block incremented it, so the first-beat window rested on the
       simulator's order, and release 1.2 had moved it from >= to > instead.
     - medium
     - One block counts the edges and checks the beat, with the egress wire
       kept from the falling edge before. The plan states the edge of the
       first beat after a core reset, and the test checks that edge exactly.
     - Own checks reset_rtl and reset_netlist. A copy of the RTL that offers
       a beat in core reset fails all five runs.
   * - G4
     - The gate of the egress block-done slot takes its enable from
       ``m_axis_tready``, which arrives 480 ps into the cycle, and missed
       setup by 89 ps at sign-off on the first gated layout.
     - high
     - The slot keeps its multiplexer (``-except`` in synthesis).
     - Sign-off slack, gating checks at SS.
   * - G5
     - An ICGx1 in front of a macro's 25 fF clock pin gave a 387 ps edge at
       SS, over the 320 ps limit.
     - medium
     - Layout swaps each SRAM gate to ICGx5 and puts the SRAM delay buffers
       ahead of the gate, so that the gate stands at the pin.
     - Sign-off electrical.
   * - G6
     - A gate's 16 flops lay up to 240 um apart, so the tree behind the gate
       clocked it about 200 ps ahead of them, which its enable lost, and the
       clock wire grew from 27 to 73 mm. The trial route overflowed 10,651
       tracks beside bank 2 and detailed routing ended with 492 violations.
     - high
     - Each gate whose flops span more than a leaf cluster (30 um) is split
       into copies beside its flops, placement runs at a density of 0.58,
       and the chains are ordered by gate and then leaf.
     - Detailed route of the final layout, no violation.
   * - G7
     - Leaving 62 more control bits ungated made the placer put the index
       unit east of the bank interface in every draw, and about 2,000 wires
       then crossed the bank wall: 17,104 tracks of overflow and a detailed
       route that stopped at 180 violations.
     - high
     - The control bits stay gated, the ECO rounds keep 15 ps of setup for
       their gating checks, and the placement stage stops if the index unit
       lands east of the bank interface after four draws.
     - The placement stage's check; detailed route of the final layout.
   * - G8
     - A split gate's copy and its clock net had one name. Sign-off's
       netlist reader stopped on it (power and ir could not run), and its
       timing read the net without wire and missed hold by 2.5 ps on a scan
       path that the flow timed at +14.5 ps.
     - high
     - The copy's net is named apart from the copy.
     - Sign-off power, ir and slack on the final layout.
   * - G9
     - Sign-off's extraction read hold lower than the flow's by up to 4.9 ps
       on 98% of the endpoints within 20 ps, most between registers behind
       different gates, so a 7 ps margin left 3.6 ps at FF.
     - medium
     - The ECO rounds hold 10 ps against the flow's extraction.
     - Sign-off slack, hold/func/FF and hold/shift/FF.
   * - G10
     - A repair buffer's input wire was led around the bank wall by detailed
       routing, 52 fF and a 326 ps edge at SS, which repair could not buffer
       over the banks.
     - medium
     - The ECO rounds take up the wires of nets into pins still over the
       slew limit and route them again, and a fourth round ends the flow.
     - Sign-off electrical.
   * - G11
     - The pin placer follows the netlist, and on the gated netlist it moved
       228 of the north and south pins, which the abstract must keep.
     - high
     - The pin stage places those pins from a table frozen from the release
       1.2 abstract (scripts/freeze_pins.py).
     - views/ldl.lef byte-equal to release 1.2's; the pin order lists the
       same places.
   * - G12
     - The equivalence of the final netlist was left undecided with 2,079
       registers unpaired, since the layout's gate copies are unknown to the
       synthesis hints, and repair had copied the logic in front of some
       copies' enables.
     - medium
     - The equivalence script folds each copy into its gate once its enable,
       test pin and clock are shown to come from the same nets, or from
       copied cells of the same function.
     - Own check equiv_final; a copy given another enable is refused.
   * - G13
     - A gate that kept all its flops stayed where the placer left it, up to
       60 um away, and the tree's branch behind it drove 101 um of wire: up
       to 67 ps at 16 clock pins at TT against 60 ps. Moving the gates and
       sizing slow gates up left 14 pins at 63.6 ps: the tree builder had
       legalized the buffer behind each lane accumulator's gate out of the
       lane strip, which is closed to cells outside its group, up to 78 um
       from its gate and its 16 flops.
     - high
     - Every gate moves beside its flops. Once the tree stands, each buffer
       below a gate moves to the centre of its loads, from the leaves up, and
       the cells that the tree stage adds inside the strip join its group,
       gate copies too (533 buffers moved, 142 and 302 copies joined).
     - Sign-off clocks, slew at TT: 44.7 ps at most, clock skew 78 ps (was
       173), in the record run committed as fc50560 (runs/signoff.csv).
   * - G14
     - s_axis_tvalid's port wire runs 42 um down u_stage1's west edge on M3
       from its frozen pin; on the gated layout nets took the next track
       beside it and the wire read 5.78 fF at sign-off's extraction against
       the 5 fF target. A spacing rule on the net was tapered by the router
       to the layer's own spacing.
     - medium
     - The port stage puts a routing obstruction on the next M3 track on the
       far side of the wire, from the macro's end to the pin, and routes the
       nets that ran there again. The pins stand on every other track, so one
       track is all there is; the stage stops if the obstruction comes within
       spacing of another pin (seen to stop at two tracks, on
       s_axis_tready's pin).
     - Own check port_wires: 3.89 fF on the layout of commit fc50560.
   * - G15
     - The leaf buffers of the main tree that feed the lane gates also stand
       outside the lane strip: one BUFx24 drives 24 lane 0 gates over 98 um of
       wire, and the gates' clock pins see up to 154 ps at TT (flow timing
       on sign-off's TT extraction). That is within the cells' Liberty limit
       and sign-off holds only register and macro clock pins to 60 ps, but
       the slow edge adds delay and spread to those gates' branches. At 937
       ps the first layout had 61 gate clock pins over 60 ps at TT, up to
       138 ps; later trials showed two more causes: a leaf whose 27 gates
       lay on both sides of bank 3 (81 ps) and an SRAM gate hung on a tap
       116 um away (102 ps).
     - medium
     - Release 1.4: the tree stage moves every main-tree buffer with three
       quarters of its loads in the strip to their centre, inside the strip;
       splits a tree net whose loads leave a gap over 15 um, with a BUFx8 for
       the far group; and feeds an SRAM gate whose tap is over 30 um away
       through a buffer beside it. The clock tree report checks every
       register, gate and macro clock pin against CLOCK_PIN_LIMIT.
     - Own check clock_tree at 60 ps at TT: 16,157 pins, worst 49.6 ps, 0
       over on the final layout of release 1.4 (seen to fail with 61 pins
       over on the first 937 ps layout, and with 51 over at a 45 ps limit).
   * - G16
     - Timing repair put an INVx8 and a CKINVDCx20 pair ahead of scan_out[1]'s
       output buffer. The floorplan check traced chains through BUF, INV and
       HB cells only and reported 7 complete chains of 8, while the scan
       shift test passed on the same netlist.
     - low
     - The chain trace follows CKINV cells too, as its clock trace did.
     - Own check floorplan: 8 chains of 2,100 to 2,101 flops and 120 on
       clk_cfg.
   * - G17
     - The clock tree doubled to 51 mm of clock wire with a mean insertion of
       438 ps at SS and 150.7 ps of register spread in the project's report
       (sign-off clock skew 77.7 ps) in release 1.3. 5% OCV on that
       insertion costs slack on every path whose launch and capture branches
       part early, and the spread behind the gates put 1,491 hold buffers on
       port paths (1.2: 410). At 937 ps the port paths feel it most: an input
       port's delay counts from the late-derated arrival of the reference
       register and the capture flop's early one, about 40 ps on 430 ps.
     - medium
     - Release 1.4 cut the insertion where it cost setup or hold: gates with
       a stream port's enable take a later tap and SLVT; the SRAMs' lead
       comes down to 20 ps at FF; the strip buffers, splits and SRAM gate
       buffers shorten the worst branches; the descriptor outputs' registers
       stand at their pins. The tree as a whole was not rebuilt: the mean
       insertion is 428.4 ps at SS (1.3 netlist and flow at 937 ps: 462.2),
       the register spread 163.7 ps (153.9), 40.9 mm of routed clock wire
       (47.6), and 1,250 hold buffers on port paths, 1,022 of them on the
       descriptor inputs.
     - Project clock tree report and make repair-cells on the final layout
       (runs/speed-1.4.rst). The remaining insertion and spread stay open.
   * - G18
     - doc/plan.rst's power grid section still said that the adopted layout
       keeps 0.13% of drop margin at sign-off (2.87%), and runs/signoff.rst
       describes the first full pass; a reader takes them for the released
       state.
     - low
     - Each figure in the plan's power grid section names its release and
       run, and the plan states the current ones (release 1.3 and 1.4 from
       their release runs); runs/signoff.rst says which runs it describes
       and where the current figures are.
     - Read against runs/release-1.3.rst and runs/release-1.4.rst.
   * - G19
     - The tree stage's rule that feeds a late output-port register's gate
       from an earlier tap finds port registers through buffers and
       inverters only, and only gated ones. In a 937 ps trial the descriptor
       pipe's stage2_valid, which reaches desc_out_valid through an AND gate
       and hangs on the free clock, came 55.5 ps after the mean at SS and
       sign-off's port skew failed at 59.0 ps against 46.9 ps.
     - medium
     - Release 1.4 places the descriptor outputs' registers beside their
       pins, which brought stage2_valid within the limit; the rule itself is
       not widened.
     - Sign-off clocks, port skew, on the final layout (runs/speed-1.4.rst);
       the rule is listed here as open.

Findings of the spare cells and the metal ECO
---------------------------------------------

Release 1.5 adds spare cells and revision cells to the base layers and
release 1.5.1 changes the function in metal alone (doc/plan.rst, Spare cells
and metal-only changes). The rows below come from that work and from the
review of release 1.4's records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G20
     - The placement anchors in flow/settings.tcl were release 1.3's mean
       cell positions typed in as numbers, and one anchor had moved the worst
       class by up to 30 ps; a reader could not tell a floorplan decision from
       a copy of an old placement. Anchors found by query (pins, the macros'
       pins, the regions beside the wall, fractions of the strip) put the
       index unit east of the bank interface in all eight draws: its
       netlist ties it to the egress (157 nets) and the control (130) more
       than to its SRAM (34). With the control and the bank interface held
       east of the wall, the third draw passed and the flow closed at +16.3
       ps against +29.4 ps with the typed anchors.
     - low
     - The typed anchors stay, each labelled in flow/settings.tcl: four are
       floorplan decisions (the descriptor pipe's second stage at its pins,
       the core reset synchronizer at the centre, the index unit in the
       west and the bank interface east of the wall), the others are release
       1.3's mean positions. The trial is commit 33cd705.
     - Flow runs of commits 33cd705 and 65b9871 on the spare netlist
       (runs/eco-1.5.rst, Placement anchors).
   * - G21
     - The static drop fell from 1.73% to 0.53% on VDD between releases 1.3
       and 1.4 at about the same power, and the cause was not known. The grid
       and the macros are identical in both layouts. In 1.3, 27 main-tree
       clock buffers drew 274.7 uW in the ten rows above the lane strip at
       bank 3's west edge, the rails' dead end, because the strip was closed
       to them; 171 such buffers stood above the strip in all.
     - medium
     - None needed: release 1.4's tree stage moves a buffer with three
       quarters of its loads in the strip into the strip (G15), which left 18
       buffers above it and 43.2 uW at that dead end. The worst drop follows
       the dead-end load at about 0.16 mV a uW in 1.3, 1.4 and 1.5. The 882
       spare and tie cells draw 0.094 uW in all and stand on none of the
       1,000 worst rail points.
     - Sign-off ir of releases 1.3, 1.4 and 1.5 read against their layouts
       (runs/eco-1.5.rst, Static drop).
   * - G22
     - 1,022 hold buffers sat on the descriptor inputs in release 1.4, at the
       band's west end. The first-stage registers are not clocked late (at
       FF they arrive 222.5 ps, the mean is 221.9 ps); hold compares the
       reference register's early arrival with the capture register's late
       one, and the 0 ps outside hold delay leaves the derates, 10 ps of
       uncertainty and the hold time to the path inside.
     - low
     - Not taken in release 1.5. An earlier tap for the western stage-1 gate
       copies trades setup for buffers: 10 ps at FF (18 ps at SS) frees
       about 238 of 781 buffers and keeps port skew within the limit, 20 ps
       frees about 402 and puts 28 port registers over sign-off's 46.9 ps.
       Release 1.5 holds 742 on the descriptor paths. The trade is left to
       the next recovery job.
     - Own timing on a release 1.5 layout at SS and FF (runs/eco-1.5.rst,
       Descriptor hold buffers); make repair-cells.
   * - G23
     - The spare stage sampled "every fourth row" by counting row segments,
       and the macros cut the rows beside the banks into four, so that only
       the west segment was sampled. The bank channels and the east region
       between 56 and 98 um had no cluster and lay up to 37 um from a spare.
     - medium
     - The stage counts rows by height. 49 clusters then reach every site
       within 23.1 um of each kind.
     - Own check spares (scripts/spare_map.py) on the final layout, with
       planted faults (a cluster removed, a revision tie moved, a spare
       untied or unfixed).
   * - G24
     - A split of a clock-tree net put one register, the ingress's
       write_valid, behind a buffer of its own, 49.2 ps after the mean clock
       arrival at SS, over sign-off's 46.9 ps port skew.
     - medium
     - A split leaves a lone register on its net.
     - Sign-off clocks, port skew, on the final layout.
   * - G25
     - The ECO's first form rerouted ERROR's inverted net, which climbs to M5
       in the release 1.5 layout, and the frozen check saw its M5 via go. A
       metal-only change that reroutes a net touches every mask that the
       net's old route used.
     - medium
     - The ECO takes DONE's inverted net, which stays within M4, into the
       spare AND2. Each net that a change reroutes must stay within M1 to M4
       in the base; the plan says so.
     - Sign-off frozen on release 1.5.1 (masks V4 to M7 unchanged).
   * - G26
     - The revision bits change the constants on the ID read logic, and with
       them the timing arcs from ``s_axil_araddr``: the models built from
       the 1.5.1 layout differ from 1.5's by up to 15 ps of setup on the
       address pins, beyond the sign-off's rebuilt tolerance.
     - low
     - The ECO's timing models and hand-off constraints stand in views/eco/,
       the abstract is shared.
     - Sign-off rebuilt on both configurations.
   * - G17, G19
     - The clock tree's spread and skew (G17) and the tree stage's port rule
       (G19) stay as in release 1.4; the rebuild did not close them.
     - medium
     - Open.
     - runs/eco-1.5.rst gives the sign-off clock skew and the mean insertion
       of release 1.5 against 1.4.

Findings on release 1.5.1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G27
     - After ABORT, an error or a core reset, the next job's search matched
       every beat against 0x5354 and its tag, so a value beat of the stopped
       job reading 0x53542A00_00000000 was taken as the start beat of the
       job with tag 0x2A, which then stopped with STRUCT at column 0. The
       model's stream reader did the same.
     - high
     - The ingress takes a start beat only at a packet boundary and keeps
       its place in the stream through every stop; only both resets together
       start it anew. The model follows the same rule (plan, Stopped
       streams).
     - ``+test=stopped`` parts 1 to 3 (ABORT, error stop, core reset), which
       fail on the release 1.5.1 RTL; the model's boundary and look-alike
       checks.
   * - G28
     - The CSRs kept only the last stopped tag. With two jobs stopped before
       their streams were presented, a START with the first one's tag was
       accepted, and the ingress took that job's waiting stream and sent its
       factors under the new job.
     - high
     - Every tag stopped since the ingress last took a start beat is
       refused with code 6, beside the last stopped tag; a configuration
       reset clears both records.
     - ``+test=stopped`` parts 4 to 7, which fail on the release 1.5.1 RTL
       (4 to 6).
   * - G29
     - The sign-off driving cell on the clock ports delayed ``clk_core``,
       whose pin carried 10.7 fF of wire to its root buffer, 40 ps more than
       ``clk_cfg`` at SS, so sign-off timed the two clocks out of phase at
       the pins, and the tree stage padded ``clk_cfg`` to the late
       ``clk_core``. In phase at the pins, the paths from the CSRs into the
       core lost 48.6 ps of setup at SS and those into the CSRs 16.8 ps of
       hold at FF.
     - high
     - Each clock pin feeds one BUFx4 beside it, so both pins carry the same
       load and a driver of one size delays both alike.
     - ``make clock-crossing`` on the layouts of releases 1.5 and 1.6
       (runs/clocks-1.6.rst); sign-off timing.
   * - G30
     - A BUFx2 inserted by an ECO round drove 30 fF over 53 um along the
       north edge and its load saw 328 ps at SS, over the 320 ps limit, in
       three ECO rounds, because each round repairs on the incremental
       route's estimate.
     - medium
     - Each ECO round first gives the driver of every load over the slew
       limit on the extracted wires the next size up.
     - The last ECO stage's report (no pin over a limit) and sign-off's
       limit checks.
   * - G31
     - With the strip closed to cells outside its group, the tree builder
       legalized the buffers that its clusters put in the lane strip onto
       the strip's edges. On the layout with the stopped-stream repair the
       registers spread over 145 ps at SS, the pivot's latest register came
       128 ps after the mean, and the descriptor input registers came 54.1 ps
       ahead of sign-off's mean, over its 46.9 ps port skew.
     - high
     - The tree stage takes the strip's region and group off while the
       builder runs and puts them back after it, with the new buffers that
       stand in the strip as members.
     - Sign-off clocks: port skew 37.2 ps at SS, 0 of 760 port registers
       over.
