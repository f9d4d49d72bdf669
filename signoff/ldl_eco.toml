# Metal ECO, release 1.5.1
# It signs off the ECO on release 1.5's layout and runs at commit 4f20154, where the patched
# sources, the ECO's views and the make rules that build them stand; release 1.6 does not use it.

# ECO settings
include = "signoff/ldl.limits.toml"
design = "eco/design.json"
name = "ldl_eco"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldl_func.sdc", "constraints/ldl_func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldl_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets enter two-flop synchronizers on their own clocks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "both resets are held high during shift and still enter only the first stage of their own synchronizers"

# Base layers of the frozen design
# The plan allows a metal-only change to touch M1 to M4 and V1 to V3 alone: spares lose their
# ties and join the logic, and revision bits move to the other tie of their pair (doc/plan.rst,
# Spare cells and metal-only changes). The layers listed here are the ones that must stay as
# they are, every mask above M4; base_layers holds the cells and fill below.
[frozen]
start = "build/ldl/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 1.5.1 is a metal-only change on release 1.5's routed layout"

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# Hand-off views: the base's abstract serves the ECO's layout too, and the timing models are its own
[[rebuilt]]
committed = "views/ldl.lef"
built = "build/eco/views/ldl.lef"

[[rebuilt]]
committed = "views/eco/ldl_ss.lib"
built = "build/eco/views/ldl_ss.lib"

[[rebuilt]]
committed = "views/eco/ldl_ff.lib"
built = "build/eco/views/ldl_ff.lib"

# ECO faults
# The bench reads the patched copy in build/eco/src, so the fault rewrites the ECO's own RTL
# patch and then rebuilds that copy from it.
[[fault]]
name = "irq_term_lost"
patch = "eco/faults/irq_term_lost.patch"
build = "make eco-source"
fails = "bench"

# Shared with the frozen design

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Every register field lies in bits 8:0, and byte strobes are ignored (interface notes, Registers).
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb"]
reason = "register fields end at bit 8 and every write is a whole register, so these bits are never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Scan ports in the functional mode: scan_en only changes between shift and
# capture, so it gets a short outside delay; the chain ends face the tester.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
