# GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
if "layout_def" not in globals() or "out" not in globals():
    sys.exit("gds: give -rd layout_def=DEF -rd out=GDS")

# Read the platform's layer map and reader options
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path
# The technology file counts its LEF paths from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with only a warning.
lef_names = ["asap7_tech_1x_201209.lef"]
lef_names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_names += [f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
lefdef.read_lef_with_def = False

# Take the standard cells from their GDS, as instances
# The SRAMs have no GDS and keep their LEF view, which sign-off takes as a black box.
cells = pya.Layout()
for vt in ("R", "L", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 0

# Read the DEF and write the merged GDS
print(f"gds: reading {layout_def}")
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
missing = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")
layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}, {top.child_instances()} instances")
