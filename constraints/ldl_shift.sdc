# Pirapora-LDL scan shift mode

set_units -time ps -capacitance fF

# Clocks
# Both clock ports run at 100 MHz during shift, in phase as in the functional mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 45 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Scan
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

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
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$cfg_outside -max 2000 $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max 2000 $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# Resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# Both resets are held high during shift but stay asynchronous inputs of their synchronizers,
# so their setup is bounded to one shift period of the core clock from the pin.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The first synchronizer stage may sample a reset edge late by one cycle, so hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
