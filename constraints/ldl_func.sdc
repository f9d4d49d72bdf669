# Pirapora-LDL functional mode

set_units -time ps -capacitance fF

# Clocks
# The core period is set here alone: every other time in this file that follows it is derived
# from it, and synthesis, the layout flow and the hand-off constraints read it from here.
# 937 ps is the 1,066.5 MHz speed grade, a quarter of the LPDDR4X-4266 data rate.
set core_period 937
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg is divided from clk_core outside the block and rises with every other clk_core edge,
# so both are created in phase and timed together, with no clock groups.
create_clock -name clk_cfg -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports clk_cfg]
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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 540 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 540 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Egress stream
set egress_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 480 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 480 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Descriptor bus
set descriptor_in [get_ports {desc_in_data[*] desc_in_sideband[*] desc_in_valid}]
set descriptor_out [get_ports {desc_out_data[*] desc_out_sideband[*] desc_out_valid}]
set_input_delay {*}$core_outside -max 430 $descriptor_in
set_input_delay {*}$core_outside -min 0 $descriptor_in
set_output_delay {*}$core_outside -max 430 $descriptor_out
set_output_delay {*}$core_outside -min 0 $descriptor_out

# AXI4-Lite and interrupt
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_outside -max 1070 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 1070 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Scan
# scan_en stays free in this mode, so that the shift paths between flops get their hold repair.
# It changes only between shift and capture, so it gets a short outside delay to leave its
# buffer tree across the block most of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# Each reset is asynchronous to both clocks and reaches only the first stage of its own
# synchronizer, so its setup is bounded to one core period from the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The first synchronizer stage may sample a reset edge late by one cycle, so hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
