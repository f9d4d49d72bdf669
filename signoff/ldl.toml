include = "signoff/ldl.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ldl/synth.v"
def = "build/ldl/final.def"
gds = "build/ldl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldl_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets enter two-flop synchronizers on their own clocks"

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
