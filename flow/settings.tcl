# Flow settings

# Libraries
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
# Flops stay RVT, so repair may resize scan flops but not lower their Vt.
set barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*
    SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
}

# Floorplan
# The outline is fixed at RTL freeze: 4,145 sites of 0.054 um by 520 rows of 0.270 um,
# 223.830 x 140.400 um (doc/plan.rst, Floorplan). Utilization counts the macros with the
# synthesized cells; the stage stops if the netlist would fill more than the limit.
set outline_sites 4145
set outline_rows 520
set utilization_max 0.60

# Macros
# Each pair of banks faces a channel that holds its bank interface registers.
set bank_channel 20.0
set stage_channel 10.0
set row_halo_x 0.216
set row_halo_y 0.270
# The keep-out along each macro's pin edge holds about five hold buffers an input
# at the placement density.
set pin_keepout 1.08

# Pins
set descriptor_band 30.0
set descriptor_layers {M4 M6}
set edge_hor_layer M4
# Pins on the north and south edges stand on M3, because M5 carries straps up to the edge.
set edge_ver_layer M3
set pin_spacing 2
set strap_clearance 0.2
set south_cfg_end 0.35
set south_clock_half 8.0
set south_scan {0.55 0.85}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {0.12 5.4 0.300}
set m6_strap {0.288 10.8 0.513}
set m6_band_width 0.16
set m7_strap {0.544 10.8}
set m6_m7_cut_pitch {0.08 0.08}

# Drop estimate
# Cell power is the workload's figure less the macros, and the macros draw the specification's
# figures. Sign-off read 1.1 to 1.2 times the estimate at the clock tree, so the budget only
# stops a layout that would clearly break the 3% limit.
set supply_volts 0.7
set ir_cell_power_mw 52.0
set macro_power_mw {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_256x32 1.5}
set ir_drop_budget_pct 2.7

# Placement
# The lanes and the pivot are held to the strip under the bank wall, widened west and east.
# The gated netlist has a fifth fewer cells but more clock and scan wire; at a density of 0.65
# its trial route overflowed 10,651 tracks beside bank 2 and detailed routing failed there, and
# 0.58 spreads the cells to 6,082.
set place_density 0.58
set channel_open 6.0
set place_seed 1
set place_draws 8
# Each draw starts every cell at its unit's anchor (um), spread by the distance (um); the first
# prefix that a cell's name starts with counts.
# Four anchors are floorplan decisions. The descriptor pipe's second stage starts at the east
# edge, where its outputs leave: from the unit's anchor in the west its registers drove the east
# pins over 200 um and missed the 430 ps outside delay by up to 8 ps at 937 ps. The core reset
# synchronizer starts at the centre, since its second stage reaches every unit: from the west its
# path to m_axis_tlast in the east kept 16.8 ps at 937 ps. The index unit starts in the west
# beside its SRAM and the staging SRAMs, and the bank interface east of the wall, as the
# floorplan places them.
# The others are release 1.3's mean cell positions. Anchors found from the pins, the macros'
# pins and the regions in their place put the index unit east in every draw, and with the
# control and bank interface held east of the wall they closed the flow at +16.3 ps against
# +29.4 ps (runs/eco-1.5.rst, Placement anchors).
set place_anchors {
    u_desc_pipe.desc_out_ {214.0 70.0} u_desc_pipe.u_stage2_gate {214.0 70.0}
    u_core_reset_sync. {112.0 70.0} u_cfg_reset_sync. {17.1 17.6} u_index_unit. {34.7 82.7}
    u_desc_pipe. {18.4 67.7} u_ingress. {35.6 107.5} u_bank_if. {177.0 77.1} u_egress. {203.7 93.7}
    u_stage1. {37.9 99.2} u_stage0. {32.6 99.1} u_pivot. {162.3 21.2} u_lane1. {60.0 34.0}
    u_lane0. {112.5 23.2} u_bank3. {152.1 108.6} u_bank2. {140.9 95.2} u_bank1. {115.9 107.5}
    u_bank0. {121.0 100.3} u_index. {97.3 101.1} u_ctrl. {136.6 105.6} u_csr. {38.8 65.7}
    default {112.0 70.0}
}
set place_anchor_spread 8.0
# Registers that drive a far edge's ports go beside their pins after global placement, inset from
# the edge (um).
set edge_register_prefixes {u_desc_pipe.desc_out_ u_desc_pipe.stage2_valid}
set edge_register_inset 6.0
set place_west_unit u_index_unit.
set place_east_unit u_bank_if.
set place_padding 1
set strip_units {lanes pivot}
set strip_margins {40.0 40.0}
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# Times are in ps. The SRAMs are clocked ahead of the registers to spare hold buffers at their
# inputs and give their read paths time. At 937 ps the lead of 30 ps at FF (36 ps routed) came to
# 47 to 78 ps at SS and left the bank address pins 0 ps of setup, while the read paths kept 280 ps
# and hold into the pins 21 to 40 ps at FF; 20 ps at FF moves about 15 ps of the lead at SS to
# the address pins and keeps 5 ps of hold into them.
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 80
set clock_max_slew 50
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_gate_span 30
# A tree net whose loads, buffers aside, leave a gap wider than this (um) along the wider side
# of their box is split there, and the far group gets a buffer of this size.
set clock_split_gap 15
set clock_split_buffer BUFx8_ASAP7_75t_R
set sram_clock_lead 20
set sram_lead_tolerance 8
set sram_tap_reserve 15
# An SRAM gate whose tap stands farther than this (um) is fed through a buffer beside it.
set sram_tap_reach 30
set sram_clock_gate ICGx5_ASAP7_75t_R
set sram_delay_buffer BUFx2_ASAP7_75t_R
set clock_balance_buffer BUFx4_ASAP7_75t_R
# Each clock port enters through one buffer of this size, this far (um) inside its pin.
set clock_port_buffer BUFx4_ASAP7_75t_R
set clock_port_inset 0.5
set clock_balance_step 15
# Lateness (ps) over the mean clock arrival at SS past which a port register's gate takes an
# earlier tap; sign-off allows 5% of the period (46.9 ps at 937 ps), and the routed tree read up to 12 ps later than this stage.
set port_clock_late 20
# A gate whose enable comes from an input port goes to a later tap where its enable misses the
# ECO's setup margin and this reserve (ps), by at least the step (ps). The routed enables read up
# to 40 ps worse than this stage's estimate.
set port_enable_reserve 45
set port_enable_step 8
set port_enable_max_shift 60
# An ungated flop that an input port reaches short of that margin gets delay buffers at its clock
# pin where its shortfall and its room reach this (ps), about one buffer's delay at SS.
set port_flop_delay_min 20
# The ports whose enables are meant: the stream handshakes and data. The scan enable, which
# also reaches the SRAMs' gates, is constant in function.
set port_enable_ports {s_axis_* m_axis_*}
# The threshold voltage of the gates that such an enable reaches short of the margin.
set port_gate_vt SL

# Repair
# Before routing, hold is repaired only where it misses on the estimated wires. The clock gap
# between leaves and the estimate's pessimism made a margin there a surplus of buffers, so the
# margin is held on the extracted wires of the ECO rounds.
set setup_margin 0
set hold_margin 0

# Routing
set route_adjustment 0.25
set route_iterations 64
set route_continuations 3

# Fill and ECO
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Hold margin (ps) at the fast corner on the flow's own extraction. Sign-off's extraction read
# hold lower by up to 4.9 ps on 98% of the endpoints within 20 ps of the first gated layout, most
# between registers behind different gates; 10 ps keeps the 5 ps that a top needs.
set eco_hold_margin 10
# Setup margin (ps) of the ECO rounds on the flow's own extraction. The gating checks of the
# control unit's gates lost 29 ps in the route of the recovery's changes, and sign-off asks for
# 20 ps in func at SS, which it read about 7 ps better than this extraction in release 1.2. At 937
# ps the rounds left 15 endpoints under 15 ps with that margin, so they aim higher.
set eco_setup_margin 22
# A wire on a path under that margin whose delay at SS exceeds this (ps) is routed again.
set eco_wire_delay 40
set eco_wire_paths 500
# Passes (each an extraction and an incremental route) in which a round lays out again the wires
# that its own route led around, while it misses the margin.
set eco_detour_passes 2
# Clock pin slew (ps) at the slow corner, on the flow's extraction, over which a leaf driver gets
# the next size. Sign-off's extraction reads leaf edges slower: with leaves of 20 sinks, 70 ps here
# left 54 ps at TT against its 60 ps, and leaves of 30 sinks broke it even with 55 ps here.
set eco_clock_pin_slew 70
# A hold buffer is taken off a path that misses setup only if the hold slack behind it exceeds
# the margin by more than a buffer's delay at the fast corner.
set eco_hold_buffer_delay 16
set eco_surplus_rounds 60
# Sign-off read setup 7 ps better than the ECO's own extraction, so paths within this guard of
# the margin also lose surplus hold buffers.
set eco_setup_guard 10
# The threshold voltage that the ECO rounds give a clock gate whose enable misses the margin.
set eco_gate_vt SL

# Recovery
# On the extracted design, hold buffers come off where each corner keeps its margin and the guard
# (ps), and spare setup slack goes to smaller and slower cells down to the setup margin (ps), kept
# for later work, plus the ECO's guard.
set recover_hold_guard 3.0
set recover_setup_margin 20
# Room (ps) over the margin for a setup buffer's removal, or a step in size or in threshold
# voltage, which slows a cell by about a third. A cell whose edge is slower than the slew (ps)
# keeps its size, and a driver left with an edge over the limit (ps) gets its buffers back. Each round gives
# back the cells on the worst paths under the margin.
set recover_buffer_room 20
set recover_slew_limit 150
set recover_size_room 25
set recover_vt_room 40
set recover_slew 60
# Size steps are left off: on top of the threshold steps they saved 0.03 mW at the workload and
# took the ECO route 11 minutes and 35 violations at bank 3's foot to close.
set recover_resize 0
set recover_rounds 20
set recover_paths 2000

# Port ECO
# Each signal port's first cell (an input) or last driver (an output) stands at its pin, so that a
# timing model, which holds the port's wire as a pin capacitance, times it as the block does.
# A port whose cell lies farther than the distance gets a buffer just inside its pin, the
# smallest of the sizes that gives an edge within the slew at the slow corner; a port whose
# cell is near but whose wire exceeds the target is routed again. Distances are in um, the
# wire in fF and the edge in ps.
set port_clock_ports {clk_core clk_cfg}
set port_cell_distance 5.0
set port_wire_target 3.0
set port_buffer_inset 0.5
set port_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set port_buffer_slew 60
set port_neighbour_window 3.0
set port_macro_gap 0.2
# A port wire that runs along a macro's edge keeps this many tracks of its layer free on its
# other side, from the macro's end to the pin. The pins stand on every other track, so one
# track is all that the next pin leaves.
set port_guard_tracks 1
set port_hold_rounds 900
set port_hold_guard 3.0

# Scan
set scan_chains 8
set cfg_chain 7
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Once the tree stands, each chain runs from late to early clock leaves. A hop to a leaf whose
# clock comes later than the allowance (ps) needs hold buffers; the weight (um per ps) prices a
# fall in arrival against distance when the next leaf is chosen.
set scan_skew_allowance 5
set scan_arrival_weight 1.0

# Trial settings, for runs outside the make flow
if {[info exists ::env(TRIAL_SETTINGS)]} {
    source $::env(TRIAL_SETTINGS)
}

# Spare cells (doc/plan.rst, Spare cells and metal-only changes)
# Each cluster holds one of each kind below; its inputs go to tie-low cells, up to
# spare_tie_fanout pins each. Clusters are chosen so that every standard-cell site lies within
# spare_reach (um) of each kind, allowing spare_extent for the cluster's own half width.
set spare_mix {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 11
set spare_reach 25.0
set spare_extent 3.0
set spare_sample 1.0
set spare_candidate_step 3.0
set spare_row_width 4.0
# A metal-only change routes its nets on these layers alone (doc/plan.rst, Spare cells and
# metal-only changes).
set eco_metal_layers M2-M4
