kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.072
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.144
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.045]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "desc_in_*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "desc_out_*"
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.070]
output_ns = [0.0, 1.070]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.070]

[[goal]]
figure = "update_fma_cycles"
value = "bench_update_cycles * bench_lanes"
max = 216

# Outline at RTL freeze: 223.830 x 140.400 um, 1.6:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31426
