#!/usr/bin/env python3
"""Pictures of the final layout"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402
import vt_mix  # noqa: E402

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
SWAPPED = {"E", "W", "FE", "FW"}
# Lead and mean advance of the view's sans font, in text heights, to size the legend
TEXT_LEAD = 0.3
TEXT_ADVANCE = 0.8
SOFTWARE = f"scripts/picture.py with KLayout {klayout.__version__}"

# Unit colours, in legend order
GROUPS = [
    ("lanes", "FMA lanes", "#d62728"),
    ("pivot", "pivot", "#ff7f0e"),
    ("bank", "bank interface", "#e3c800"),
    ("index", "index", "#2ca02c"),
    ("ctrl", "control", "#1f5fd6"),
    ("ingress", "ingress", "#17becf"),
    ("egress", "egress", "#9467bd"),
    ("csr", "CSRs", "#e377c2"),
    ("desc pipe", "descriptor pipe", "#8c564b"),
    ("wrappers", "SRAM wrappers", "#6b8e23"),
    ("top", "top-level logic", "#bcbd22"),
    ("clock tree", "clock tree", "#3c3c3c"),
    ("repair", "repair cells", "#8f8f8f"),
    ("spares", "spare cells", "#ff00ff"),
    ("aside", "fill, taps, decap", "#e4e4e4"),
]
PIN_GROUPS = [
    (re.compile(r"^desc_"), "desc pipe"),
    (re.compile(r"^s_axis_"), "ingress"),
    (re.compile(r"^m_axis_"), "egress"),
    (re.compile(r"^(s_axil_|irq)"), "csr"),
]

# Congestion steps: lowest overflow in tracks, colour
HEAT_STEPS = [(1, "#fde0c5"), (3, "#facba6"), (6, "#f59e72"), (12, "#eb7f54"), (24, "#d7301f"), (48, "#7f0000")]


class PictureError(Exception):
    pass


# Reading

def read_sizes(platform):
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        macro = None
        with open(os.path.join(platform, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(path):
    components = []
    for statement in def_section(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            name = match.group(1).replace("\\", "")
            components.append((name, match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if not components:
        raise PictureError(f"{path}: no placed components")
    return components


def def_section(path, section):
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def read_units(path):
    prefixes = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            prefix, _, unit = line.rstrip("\n").split("\t")
            prefixes.append((prefix, unit))
    if not prefixes:
        raise PictureError(f"{path}: no unit prefixes")
    return sorted(prefixes, key=lambda item: -len(item[0]))


def read_setting(name):
    text = open("flow/settings.tcl").read()
    match = re.search(rf"^set\s+{name}\s+([\d.]+)", text, re.M)
    if not match:
        raise PictureError(f"flow/settings.tcl: no {name}")
    return float(match.group(1))


# Drawing

class Canvas:
    """A layout with one coloured layer a group, drawn into a PNG by a headless view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.text_layer = self.layout.layer(1000, 0)

    def properties(self, source, colour, fill=True, frame=None, width=1, line_style=None):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int((frame or colour)[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        if line_style is not None:
            properties.line_style = line_style
        return properties

    def layer(self, colour, **style):
        number = len(self.layers) + 1
        self.layers.append(self.properties(f"{number}/0", colour, **style))
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def label(self, text, x, y, height, vertical=False, centred=False):
        dbu = self.layout.dbu
        turn = db.Trans.R90 if vertical else db.Trans.R0
        shape = db.Text(text, db.Trans(turn, db.Vector(round(x / dbu), round(y / dbu))))
        shape.size = round(height / dbu)
        if centred:
            shape.halign = db.HAlign.HAlignCenter
            shape.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.text_layer).insert(shape)

    def save(self, path, box, width, metadata):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        # Drop the layer list that the view makes up for every layer, with its own colours
        view.clear_layers()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                           ("text-font", "2"), ("text-lazy-rendering", "false"), ("apply-text-trans", "true"),
                           ("text-color", "#000000")):
            view.set_config(key, value)
        for properties in self.layers + [self.properties("1000/0", "#000000", width=0)]:
            view.insert_layer(view.end_layers(), properties)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 1, 1, 0, box, False)
        add_png_text(path, metadata)
        return height


def add_png_text(path, metadata):
    """Insert tEXt chunks after the PNG header, so that the file names what made it."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise PictureError(f"{path}: not a PNG")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for key, value in metadata.items():
        body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    open(path, "wb").write(data[:header_end] + chunks + data[header_end:])


class Legend:
    """Rows of swatches and text, from the top down."""

    def __init__(self, canvas, x, y, row=7.0):
        self.canvas = canvas
        self.x = x
        self.y = y
        self.row = row
        self.size = 0.46 * row
        self.right = x

    def text(self, text, indent=0.0, size=None):
        size = size or self.size
        self.y -= self.row
        self.canvas.label(text, self.x + indent, self.y + 0.15 * self.row, size)
        self.right = max(self.right, self.x + indent + (TEXT_LEAD + TEXT_ADVANCE * len(text)) * size)

    def title(self, text):
        self.text(text, size=0.6 * self.row)
        self.y -= 0.3 * self.row

    def entry(self, layer, text):
        self.text(text, indent=2.2 * self.row)
        self.canvas.box(layer, self.x, self.y + 0.1 * self.row, self.x + 1.7 * self.row, self.y + 0.8 * self.row)

    def gap(self):
        self.y -= 0.4 * self.row


def draw_outline(canvas, die, macros, filled=True):
    die_layer = canvas.layer("#000000", fill=False, width=2)
    macro_layer = canvas.layer("#ffffff", fill=filled, frame="#000000", width=2)
    canvas.box(die_layer, *die)
    for name, box in macros:
        canvas.box(macro_layer, *box)
        height = min(3.2, 0.4 * (box[2] - box[0]))
        canvas.label(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, height, vertical=True, centred=True)


def macro_boxes(components, sizes, units):
    macros = []
    for name, master, x, y, orient in components:
        if vt_mix.MACRO.match(master):
            width, height = sizes[master]
            if orient in SWAPPED:
                width, height = height, width
            label = name.rsplit(".", 1)[0] if "." in name else name
            macros.append((label, (x / units, y / units, x / units + width, y / units + height)))
    if not macros:
        raise PictureError("no SRAM macros in the layout")
    return sorted(macros)


# Layout picture

def draw_layout(args):
    units, die_dbu = pin_order.read_header(args.layout)
    die = tuple(value / units for value in die_dbu)
    sizes = read_sizes(args.platform)
    print(f"picture: reading {args.layout}")
    components = read_components(args.layout)
    prefixes = read_units(args.units)
    synthesized = {name for name, _ in vt_mix.read_netlist(args.synth)}
    _, _, by_edge, _ = pin_order.order_pins(args.layout)
    band = read_setting("descriptor_band")

    # Sort the standard cells into groups
    boxes = defaultdict(list)
    clusters = defaultdict(list)
    unknown = Counter()
    for name, master, x, y, orient in components:
        if vt_mix.MACRO.match(master):
            continue
        if master not in sizes:
            unknown[master] += 1
            continue
        if vt_mix.ASIDE.match(master):
            group = "aside"
        else:
            group = vt_mix.unit_of(name, prefixes, synthesized, split_flow=True)
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        boxes[group].append((x / units, y / units, x / units + width, y / units + height))
        if group == "spares":
            clusters[name.split("_")[1]].append(boxes[group][-1])
    if unknown:
        raise PictureError(f"{sum(unknown.values())} cells without a LEF size, such as {next(iter(unknown))}")
    for key, title, _ in GROUPS:
        print(f"picture: {title}, {len(boxes[key])} cells")
    print(f"picture: {len(clusters)} spare clusters")

    canvas = Canvas()
    group_layers = {}
    for key, _, colour in GROUPS[::-1]:
        group_layers[key] = canvas.layer(colour)
        for box in boxes[key]:
            canvas.box(group_layers[key], *box)
    cluster_layer = canvas.layer("#000000", fill=False, width=2)

    # Frame the spare clusters
    # A cluster is a few pixels wide at the picture's scale, so a frame marks it.
    for members in clusters.values():
        canvas.box(cluster_layer, min(box[0] for box in members) - 1, min(box[1] for box in members) - 1,
                   max(box[2] for box in members) + 1, max(box[3] for box in members) + 1)

    # Macros, die and descriptor band
    draw_outline(canvas, die, macro_boxes(components, sizes, units))
    band_layer = canvas.layer("#000000", fill=False, width=2, line_style=1)
    middle = (die[1] + die[3]) / 2
    canvas.box(band_layer, die[0], middle - band / 2, die[2], middle + band / 2)

    # Pins as stubs outside the die
    stub = 2.5
    half = 0.12
    pin_layers = dict(group_layers)
    pin_layers["other pins"] = canvas.layer("#000000")
    for edge, pins in by_edge.items():
        for name, _, _, (x, y) in pins:
            layer = pin_layers[next((key for pattern, key in PIN_GROUPS if pattern.match(name)), "other pins")]
            if edge == "west":
                canvas.box(layer, die[0] - stub, y - half, die[0], y + half)
            elif edge == "east":
                canvas.box(layer, die[2], y - half, die[2] + stub, y + half)
            elif edge == "south":
                canvas.box(layer, x - half, die[1] - stub, x + half, die[1])
            else:
                canvas.box(layer, x - half, die[3], x + half, die[3] + stub)

    # Legend
    legend = Legend(canvas, die[2] + stub + 6, die[3] + 1)
    legend.title("ldl final layout")
    for key, title, _ in GROUPS:
        legend.entry(group_layers[key], title)
    legend.gap()
    legend.entry(cluster_layer, f"spare cluster, {len(clusters)} in all")
    legend.entry(band_layer, f"descriptor band, {band:g} um")
    legend.entry(pin_layers["other pins"], "clock, reset, scan pins")
    legend.text("other pins in their unit's colour")
    legend.gap()
    legend.text(f"commit {args.run}")

    frame = db.DBox(die[0] - stub - 2, die[1] - stub - 2, legend.right + 2, die[3] + stub + 2)
    metadata = {
        "Title": f"ldl final layout, commit {args.run}",
        "Software": SOFTWARE,
        "Source": args.layout,
    }
    height = canvas.save(args.out, frame, args.width, metadata)
    print(f"picture: wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")


# Congestion picture

def read_congestion(path):
    pattern = re.compile(r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+)"
                         r" congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    entries = [(match.group(1).lower(), int(match.group(4)), tuple(float(match.group(i)) for i in range(5, 9)))
               for match in pattern.finditer(text)]
    if text.count("violation type") != len(entries):
        raise PictureError(f"{path}: read {len(entries)} of {text.count('violation type')} entries")
    return entries


def draw_congestion(args):
    units, die_dbu = pin_order.read_header(args.layout)
    die = tuple(value / units for value in die_dbu)
    sizes = read_sizes(args.platform)
    print(f"picture: reading {args.layout} and {args.congestion}")
    components = read_components(args.layout)
    entries = read_congestion(args.congestion)
    adjustment = read_setting("route_adjustment")

    # Sum the overflow of each tile
    tile = args.tile
    tiles = Counter()
    for _, overflow, (x0, y0, x1, y1) in entries:
        tiles[int((x0 + x1) / 2 // tile), int((y0 + y1) / 2 // tile)] += overflow
    print(f"picture: {len(entries)} gcell overflows in {len(tiles)} tiles of {tile:g} um")

    canvas = Canvas()
    step_layers = [canvas.layer(colour) for _, colour in HEAT_STEPS]
    for (column, row), overflow in tiles.items():
        step = max(index for index, (lowest, _) in enumerate(HEAT_STEPS) if overflow >= lowest)
        x0 = die[0] + column * tile
        y0 = die[1] + row * tile
        canvas.box(step_layers[step], x0, y0, min(x0 + tile, die[2]), min(y0 + tile, die[3]))
    draw_outline(canvas, die, macro_boxes(components, sizes, units), filled=False)

    # Legend
    legend = Legend(canvas, die[2] + 8, die[3] + 1)
    legend.title("ldl global route congestion")
    legend.text(f"tracks over capacity, {tile:g} um tiles")
    bounds = [lowest for lowest, _ in HEAT_STEPS] + [None]
    for layer, low, high in zip(step_layers, bounds, bounds[1:]):
        if high is None:
            legend.entry(layer, f"{low} or more")
        else:
            legend.entry(layer, f"{low}" if high == low + 1 else f"{low} to {high - 1}")
    horizontal = sum(1 for kind, _, _ in entries if kind == "horizontal")
    legend.gap()
    legend.text(f"{len({box for _, _, box in entries}):,} gcells over capacity,")
    legend.text(f"{horizontal:,} horizontally, {len(entries) - horizontal:,} vertically,")
    legend.text(f"by {sum(overflow for _, overflow, _ in entries):,} tracks in all")
    legend.text(f"capacity after the {100 * adjustment:g}% layer")
    legend.text("adjustment, blank tiles within it")
    legend.gap()
    legend.text(f"commit {args.run}")

    frame = db.DBox(die[0] - 3, die[1] - 3, legend.right + 2, die[3] + 3)
    metadata = {
        "Title": f"ldl global route congestion, commit {args.run}",
        "Software": SOFTWARE,
        "Source": f"{args.congestion}, {args.layout}",
    }
    height = canvas.save(args.out, frame, args.width, metadata)
    print(f"picture: wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["layout", "congestion"])
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, or the global route's DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--run", required=True, help="commit of the run that made the layout")
    parser.add_argument("--units", help="unit table of instance prefixes")
    parser.add_argument("--synth", help="flat synthesized netlist, to tell the cells that layout added")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="ASAP7 platform folder")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    parser.add_argument("--tile", type=float, default=2.7, help="congestion tile in um")
    args = parser.parse_args()
    if not args.platform:
        parser.error("give --platform or set PLATFORM_DIR")
    if args.kind == "layout" and not (args.units and args.synth):
        parser.error("the layout picture needs --units and --synth")
    if args.kind == "congestion" and not args.congestion:
        parser.error("the congestion picture needs --congestion")

    try:
        if args.kind == "layout":
            draw_layout(args)
        else:
            draw_congestion(args)
    except (OSError, KeyError, PictureError, pin_order.PinError, vt_mix.CheckError) as error:
        print(f"picture: FAIL, {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
