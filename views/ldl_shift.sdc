# Pirapora-LDL scan shift mode, hand-off constraints
#
# Written by constraints/handoff_sdc.py from constraints/ldl_shift.sdc, the mode's sign-off
# constraints, after the clock tree. The port budgets there count from the clock arrival at the
# register nearest the mean arrival. Here that arrival is resolved into the figures below,
# measured on the final layout with its extracted wires at each corner. As with a reference pin,
# the late arrival serves -max and the early one -min, added to an input delay and taken off an
# output delay. Set handoff_corner to SS or FF before reading this file.

set_units -time ps -capacitance fF

# Clocks
# Both clock ports run at 100 MHz during shift, in phase as in the functional mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 45 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# Propagate clocks through the built tree
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
# The clock ports have no driving cell, which would otherwise enter every arc of the
# block's timing models.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
# Arrival of each clock at the register nearest its mean, late and early, in ps
# SS: u_desc_pipe.desc_out_data[75]$_DFF_P_/CLK (clk_core), u_csr.stopped_tags[18]$_DFFE_PP_/CLK (clk_cfg)
# FF: u_bank_if.xs[0][0][5]$_DFFE_PP_/CLK (clk_core), u_csr.job_cols[1]$_DFFE_PP_/CLK (clk_cfg)
set clock_arrival {
    SS {clk_core {late 394.3 early 335.1} clk_cfg {late 396.8 early 345.8}}
    FF {clk_core {late 228.1 early 192.1} clk_cfg {late 215.6 early 188.3}}
}
if {![info exists ::handoff_corner] || ![dict exists $clock_arrival $::handoff_corner]} {
    error "set handoff_corner to one of [dict keys $clock_arrival] before reading these constraints"
}
set core_outside_late [dict get $clock_arrival $::handoff_corner clk_core late]
set core_outside_early [dict get $clock_arrival $::handoff_corner clk_core early]
set cfg_outside_late [dict get $clock_arrival $::handoff_corner clk_cfg late]
set cfg_outside_early [dict get $clock_arrival $::handoff_corner clk_cfg early]

# Scan
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_core -max [expr {2000 + $core_outside_late}] [get_ports scan_en]
set_input_delay -clock clk_core -min [expr {0 + $core_outside_early}] [get_ports scan_en]
set_input_delay -clock clk_core -max [expr {2000 + $core_outside_late}] $core_scan_in
set_input_delay -clock clk_core -min [expr {0 + $core_outside_early}] $core_scan_in
set_output_delay -clock clk_core -max [expr {2000 - $core_outside_late}] $core_scan_out
set_output_delay -clock clk_core -min [expr {0 - $core_outside_early}] $core_scan_out
set_input_delay -clock clk_cfg -max [expr {2000 + $cfg_outside_late}] [get_ports {scan_in[7]}]
set_input_delay -clock clk_cfg -min [expr {0 + $cfg_outside_early}] [get_ports {scan_in[7]}]
set_output_delay -clock clk_cfg -max [expr {2000 - $cfg_outside_late}] [get_ports {scan_out[7]}]
set_output_delay -clock clk_cfg -min [expr {0 - $cfg_outside_early}] [get_ports {scan_out[7]}]

# Functional ports
# The functional budgets hold in the functional mode only. Here the ports keep a plain fifth of
# the shift period, so that no path is left untimed.
set core_in [get_ports {s_axis_tdata[*] s_axis_tlast s_axis_tvalid m_axis_tready
                        desc_in_data[*] desc_in_sideband[*] desc_in_valid}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid
                         desc_out_data[*] desc_out_sideband[*] desc_out_valid}]
set cfg_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                       s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set cfg_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                        s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay -clock clk_core -max [expr {2000 + $core_outside_late}] $core_in
set_input_delay -clock clk_core -min [expr {0 + $core_outside_early}] $core_in
set_output_delay -clock clk_core -max [expr {2000 - $core_outside_late}] $core_out
set_output_delay -clock clk_core -min [expr {0 - $core_outside_early}] $core_out
set_input_delay -clock clk_cfg -max [expr {2000 + $cfg_outside_late}] $cfg_in
set_input_delay -clock clk_cfg -min [expr {0 + $cfg_outside_early}] $cfg_in
set_output_delay -clock clk_cfg -max [expr {2000 - $cfg_outside_late}] $cfg_out
set_output_delay -clock clk_cfg -min [expr {0 - $cfg_outside_early}] $cfg_out

# Resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# Both resets are held high during shift but stay asynchronous inputs of their synchronizers,
# so their setup is bounded to one shift period of the core clock from the pin.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The first synchronizer stage may sample a reset edge late by one cycle, so hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
