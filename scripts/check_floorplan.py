#!/usr/bin/env python3
"""Floorplan check of the placed design"""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ASIDE = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_c\d+_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
REGION_SLACK = 0.05


class CheckError(Exception):
    pass


# Settings

def read_settings(path):
    """Read the plain `set NAME VALUE` lines of a Tcl settings file."""
    settings = {}
    text = open(path).read()
    position = 0
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end].split()
            position = end
        else:
            value = text[start:text.index("\n", start)].split("#")[0].strip()
            position = start
        settings[match.group(1)] = value
    return settings


# LEF

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        direction = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                pins[macro].append((pin, direction, [float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


# DEF

def def_statements(path, section):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "blockages": [], "nets": {},
              "special_layers": set(), "m6_straps": []}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                break
    if not design["units"] or not design["die"]:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise CheckError(f"unparsed component: {statement[:80]}")
            design["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
    for statement in def_statements(path, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in def_statements(path, "BLOCKAGES"):
        match = re.match(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            box = tuple(int(match.group(i)) for i in range(2, 6))
            design["blockages"].append(("SOFT" in match.group(1), box))
    for statement in def_statements(path, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    for statement in def_statements(path, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+|Pad)", statement))
        for width, y in re.findall(r"M6\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*-?\d+\s+(-?\d+)\s*\)", statement):
            if int(width) > 0:
                design["m6_straps"].append((int(y) - int(width) // 2, int(y) + int(width) // 2))
    return design


def read_netlist_cells(path):
    cells = []
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cells.append(match.group(1))
    return cells


# Checks

class Report:
    def __init__(self):
        self.failed = 0
        self.failed_names = []

    def result(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<14} {detail}")
        if not good:
            self.failed += 1
            self.failed_names.append(name)


def macro_boxes(design, sizes, units):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeram"):
            if x is None:
                raise CheckError(f"macro {name} is not placed")
            width, height = (round(value * units) for value in sizes[master])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (master, ORIENTATIONS.get(orient, orient), (x, y, x + width, y + height))
    return boxes


def pin_edge(master, orientation, pins, width):
    """Give the side, in the die, of the macro's signal pins."""
    xs = [(rect[0] + rect[2]) / 2 for _, _, rect in pins[master]]
    west = sum(1 for x in xs if x < width / 2) >= len(xs) / 2
    if orientation in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


def check_outline(report, design, sizes, settings, synth_cells, units):
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    sites, rows = int(settings["outline_sites"]), int(settings["outline_rows"])
    frozen_width, frozen_height = sites * float(settings["site_width"]), rows * float(settings["row_height"])
    report.result("outline", abs(width - frozen_width) < 0.0005 and abs(height - frozen_height) < 0.0005,
                  f"{width:.3f} x {height:.3f} um = {width * height:.0f} um2, {width / height:.3f}:1 east-west"
                  f" (frozen {frozen_width:.3f} x {frozen_height:.3f} um)")
    missing = sorted({cell for cell in synth_cells if cell not in sizes})
    if missing:
        raise CheckError(f"no LEF size for {missing[0]}")
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell in synth_cells if not cell.startswith("fakeram"))
    macro_area = sum(sizes[cell][0] * sizes[cell][1] for cell in synth_cells if cell.startswith("fakeram"))
    limit = float(settings["utilization_max"])
    utilization = (cell_area + macro_area) / (width * height)
    report.result("utilization", utilization <= limit,
                  f"{100 * utilization:.1f}% of the core from synthesis ({cell_area:.0f} um2 cells,"
                  f" {macro_area:.0f} um2 macros; limit {100 * limit:.0f}%)")
    placed = 0.0
    spares = 0.0
    for name, (master, *_) in design["components"].items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            placed += sizes[master][0] * sizes[master][1]
            if SPARE.match(name):
                spares += sizes[master][0] * sizes[master][1]
    print(f"note  placed utilization {100 * placed / (width * height):.1f}% with taps and macros"
          + (f", spare cells and their ties {100 * spares / (width * height):.1f}% of the core" if spares else ""))


def check_macros(report, design, boxes, pins, sizes, settings, units):
    x0, y0, x1, y1 = design["die"]
    grid = units // 1000 if units >= 1000 else 1
    bad_orientation = [f"{name} {orientation}" for name, (_, orientation, _) in boxes.items()
                       if orientation not in ("R0", "MY")]
    report.result("orientation", not bad_orientation,
                  "all macros R0 or MY" if not bad_orientation else "; ".join(bad_orientation))
    off_grid = [name for name, (_, _, box) in boxes.items() if box[0] % grid or box[1] % grid]
    report.result("grid", not off_grid, "all macros on the manufacturing grid" if not off_grid else ", ".join(off_grid))

    banks = sorted((box for master, _, box in boxes.values() if master == "fakeram_256x128"), key=lambda b: b[0])
    bank_orientations = [orientation for master, orientation, box in sorted(
        boxes.values(), key=lambda item: item[2][0]) if master == "fakeram_256x128"]
    stages = [box for master, _, box in boxes.values() if master == "fakeram_256x64"]
    index = [box for master, _, box in boxes.values() if master == "fakeram7_256x32"]
    problems = []
    if len(banks) != 4 or len(stages) != 2 or len(index) != 1:
        problems.append(f"{len(banks)} banks, {len(stages)} staging and {len(index)} index SRAMs")
    else:
        channel = round(float(settings["bank_channel"]) * units)
        gaps = [banks[i + 1][0] - banks[i][2] for i in range(3)]
        if gaps[0] != channel or gaps[2] != channel or gaps[1] != 0:
            problems.append(f"bank gaps {[gap / units for gap in gaps]} um, want channel, 0, channel")
        if bank_orientations != ["MY", "R0", "MY", "R0"]:
            problems.append(f"bank orientations {bank_orientations}, want mirrored pairs facing their channels")
        for box in banks + stages:
            if box[3] != y1:
                problems.append(f"a macro at y {box[1] / units} is not flush with the north edge")
        if max(box[2] for box in stages) > banks[0][0]:
            problems.append("a staging SRAM lies east of the wall's west end")
        if index[0][2] > banks[0][0] or index[0][3] > min(box[1] for box in stages):
            problems.append("the index SRAM is not in the west region under the staging SRAMs")
    report.result("macro plan", not problems, "wall of two mirrored bank pairs, staging and index west"
                  if not problems else "; ".join(problems))

    keepout = round(float(settings["pin_keepout"]) * units)
    missing = []
    for name, (master, orientation, box) in boxes.items():
        edge = pin_edge(master, orientation, pins, sizes[master][0])
        want = (box[0] - keepout, box[1], box[0], box[3]) if edge == "west" else (box[2], box[1], box[2] + keepout, box[3])
        covered = any(soft and b[0] <= want[0] and b[1] <= want[1] and b[2] >= want[2] and b[3] >= want[3]
                      for soft, b in design["blockages"])
        if not covered:
            missing.append(f"{name} ({edge} edge)")
    report.result("keep-outs", not missing, f"a soft keep-out of {keepout / units} um along every pin edge"
                  if not missing else "missing at " + ", ".join(missing))
    return banks


def check_pins(report, design, banks, settings, units):
    x0, y0, x1, y1 = design["die"]
    wall_west, wall_east = banks[0][0], banks[-1][2]
    middle = (y0 + y1) / 2
    half_band = float(settings["descriptor_band"]) * units / 2
    layers = set(settings["descriptor_layers"])

    def edge_of(pin):
        x, y = pin["at"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    rules = [
        (r"desc_in_", "west", None),
        (r"desc_out_", "east", None),
        (r"s_axis_", "north", lambda x: x <= wall_west),
        (r"m_axis_", "north", lambda x: x >= wall_east),
        (r"s_axil_|irq$|clk_|rst_|scan_", "south", None),
    ]
    wrong = []
    unplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        if rule is None:
            wrong.append(f"{name} (no edge in the table)")
            continue
        if edge_of(pin) != rule[1] or (rule[2] and not rule[2](pin["at"][0])):
            wrong.append(f"{name} on the {edge_of(pin)} edge at x {pin['at'][0] / units:.2f}")
    detail = "every port on its edge" if not wrong and not unplaced else "; ".join((wrong + unplaced)[:6])
    if len(wrong) + len(unplaced) > 6:
        detail += f" and {len(wrong) + len(unplaced) - 6} more"
    report.result("pin sides", not wrong and not unplaced, detail)

    mismatched = []
    outside = []
    descriptor = [name for name in design["pins"] if name.startswith("desc_in_")]
    for name in descriptor:
        pin = design["pins"][name]
        partner = design["pins"].get(name.replace("desc_in_", "desc_out_"))
        if partner is None or partner["at"] is None or pin["at"] is None or partner["at"][1] != pin["at"][1]:
            mismatched.append(name)
        if pin["at"] and (abs(pin["at"][1] - middle) > half_band or pin["layer"] not in layers):
            outside.append(name)
    report.result("descriptor", descriptor and not mismatched and not outside,
                  f"{len(descriptor)} bits at matching heights within {2 * half_band / units:.0f} um of mid-height on"
                  f" {'/'.join(sorted(layers))}" if descriptor and not mismatched and not outside else
                  f"{len(mismatched)} bits at other heights east, {len(outside)} outside the band or its layers")


def trace_chains(design):
    """Follow each chain from scan_in over SI and QN, across buffers and inverters."""
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            master = components.get(inst, ("",))[0] if inst != "PIN" else ""
            if inst == "PIN":
                if pin.startswith("scan_in") or pin.startswith("clk_"):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK", "CON", "SN"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def next_hops(net):
        hops = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    hops.append(("port", pin))
                elif inst != "PIN" and pin == "SI":
                    hops.append(("flop", inst))
                elif inst != "PIN" and pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", components[inst][0]):
                    pending.append(net_of.get((inst, "Y")))
        return hops

    chains = {}
    for name in design["pins"]:
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        chain = int(match.group(1))
        net = next((net for net, conns in design["nets"].items() if ("PIN", name) in conns), None)
        flops = []
        end = None
        while net is not None and len(flops) <= len(components):
            hops = next_hops(net)
            if len(hops) != 1:
                end = f"a fork of {len(hops)}" if hops else None
                break
            kind, target = hops[0]
            if kind == "port":
                end = target
                break
            flops.append(target)
            net = net_of.get((target, "QN"))
        chains[chain] = (flops, end, [clock_port(flop) for flop in flops])
    return chains


def check_scan(report, design, settings):
    count = int(settings["scan_chains"])
    cfg_chain = int(settings["cfg_chain"])
    chains = trace_chains(design)
    problems = []
    complete = [chain for chain, (flops, end, _) in chains.items() if flops and end == f"scan_out[{chain}]"]
    if len(complete) != count:
        problems.append(f"{len(complete)} complete chains of {count}")
    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    on_chains = {flop for flops, _, _ in chains.values() for flop in flops}
    if scan_flops - on_chains:
        problems.append(f"{len(scan_flops - on_chains)} scan flops on no chain")
    plain = [flop for flop in on_chains if not design["components"][flop][0].startswith("SDFH")]
    if plain:
        problems.append(f"{len(plain)} plain flops on chains, such as {plain[0]}")
    for chain, (flops, _, clocks) in sorted(chains.items()):
        want = "clk_cfg" if chain == cfg_chain else "clk_core"
        if any(clock != want for clock in clocks):
            problems.append(f"chain {chain} holds flops not on {want}")
        if flops and "reset_sync" in flops[-1]:
            problems.append(f"chain {chain} ends on a synchronizer stage")
    core = [len(chains[chain][0]) for chain in chains if chain != cfg_chain]
    if core and max(core) - min(core) > max(2, max(core) // 100):
        problems.append(f"clk_core chains of {min(core)} to {max(core)} flops")
    lengths = ", ".join(str(len(chains[chain][0])) for chain in sorted(chains))
    report.result("scan chains", not problems, f"{count} chains of {lengths} flops" if not problems else "; ".join(problems))


def check_layers(report, design, settings):
    top = "M7"
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top) + 1]
    problems = []
    for key in ("signal_layers", "clock_layers"):
        high = settings[key].split("-")[-1]
        if high not in allowed:
            problems.append(f"{key} reaches {high}")
    high_pins = [name for name, pin in design["pins"].items() if pin["layer"] and pin["layer"] not in allowed]
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {top}, such as {high_pins[0]}")
    high_wires = sorted(layer for layer in design["special_layers"] if layer not in allowed)
    if high_wires:
        problems.append(f"supply wires on {', '.join(high_wires)}")
    x0, y0, x1, y1 = design["die"]
    half_band = float(settings["descriptor_band"]) * design["units"] / 2
    middle = (y0 + y1) / 2
    in_band = sorted({(low, high) for low, high in design["m6_straps"]
                      if high > middle - half_band and low < middle + half_band})
    if not design["m6_straps"]:
        problems.append("no M6 straps found")
    narrow = round(float(settings["m6_band_width"]) * design["units"])
    wide = [(low, high) for low, high in in_band if high - low > narrow]
    if wide:
        problems.append(f"{len(wide)} M6 straps in the descriptor band wider than {narrow / design['units']} um")
    pitch = 0.064 * design["units"]
    taken = sum(round((high - low) / pitch) + 2 for low, high in in_band)
    tracks = round(2 * half_band / pitch)
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_pins != {top}:
        problems.append(f"supply pins on {sorted(supply_pins)}, want {top}")
    report.result("layers", not problems, f"signals, clocks and supply up to {top}, supply pins on {top},"
                  f" {len(in_band)} narrow M6 straps in the descriptor band, {tracks - taken} of its {tracks}"
                  " M6 tracks free"
                  if not problems else "; ".join(problems))


def check_regions(report, design, banks, sizes, settings, units):
    """Density of the cells in the regions round the wall, over their free area."""
    x0, y0, x1, y1 = design["die"]
    wall_west, wall_east, wall_south = banks[0][0], banks[-1][2], banks[0][1]
    regions = {
        "south strip": (x0, y0, x1, wall_south),
        "west": (x0, wall_south, wall_west, y1),
        "east": (wall_east, wall_south, x1, y1),
        "channel west": (banks[0][2], wall_south, banks[1][0], y1),
        "channel east": (banks[2][2], wall_south, banks[3][0], y1),
    }
    macros = [(name, master, x, y) for name, (master, x, y, _) in design["components"].items() if master.startswith("fakeram")]
    target = float(settings["place_density"])
    results = []
    worst = 0.0
    for region, (rx0, ry0, rx1, ry1) in regions.items():
        area = (rx1 - rx0) * (ry1 - ry0)
        for _, master, x, y in macros:
            width, height = (round(value * units) for value in sizes[master])
            overlap_x = max(0, min(rx1, x + width) - max(rx0, x))
            overlap_y = max(0, min(ry1, y + height) - max(ry0, y))
            area -= overlap_x * overlap_y
        cells = 0.0
        for master, x, y, _ in design["components"].values():
            if x is None or master.startswith("fakeram") or ASIDE.match(master) and not TAP.match(master):
                continue
            if rx0 <= x < rx1 and ry0 <= y < ry1:
                cells += sizes[master][0] * sizes[master][1] * units * units
        density = cells / area if area > 0 else 0.0
        worst = max(worst, density)
        results.append(f"{region} {100 * density:.0f}%")
    report.result("regions", worst <= target + REGION_SLACK,
                  ", ".join(results) + f" (at most {100 * (target + REGION_SLACK):.0f}%)")


def flip_macro(text):
    return re.sub(r"(- u_bank0\.u_ram fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 S", text, count=1)


def move_pin(text):
    return re.sub(r"(- desc_out_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", r"\g<1>0\3", text,
                  count=1, flags=re.S)


def widen_die(text):
    return re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                  lambda m: f"DIEAREA ( {m[1]} {m[2]} ) ( {int(m[3]) + 1080} {m[4]} ) ;", text, count=1, flags=re.M)


def negative(args):
    """Mutate the DEF in ways that the check must catch."""
    import tempfile
    text = open(args.layout).read()
    failures = 0
    for name, mutate, check in (("bank0 in R180", flip_macro, "orientation"),
                                ("desc_out_valid on the west edge", move_pin, "pin sides"),
                                ("a die 1.08 um wider", widen_die, "outline")):
        bad = mutate(text)
        if bad == text:
            print(f"check_floorplan: FAIL, could not plant {name}")
            return 1
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as copy:
            copy.write(bad)
        print(f"check_floorplan: planting {name} in {copy.name}")
        report = Report()
        try:
            run_checks(report, copy.name, args)
        except CheckError as error:
            print(f"check_floorplan: {error}")
        os.unlink(copy.name)
        caught = check in report.failed_names
        print(f"check_floorplan: {name} {'caught by' if caught else 'MISSED by'} the {check} check")
        failures += not caught
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {3 - failures} of 3 planted faults caught")
    return 1 if failures else 0


def run_checks(report, layout, args):
    print(f"check_floorplan: settings {args.settings}")
    settings = read_settings(args.settings)
    lefs = [os.path.join(args.platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
    print(f"check_floorplan: cell views from {args.platform}")
    sizes, pins = read_lef_sizes(lefs)
    print(f"check_floorplan: reading {layout}")
    design = read_def(layout)
    synth_cells = read_netlist_cells(args.synth)
    units = design["units"]
    unknown = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {unknown[0]}")
    check_outline(report, design, sizes, settings, synth_cells, units)
    boxes = macro_boxes(design, sizes, units)
    banks = check_macros(report, design, boxes, pins, sizes, settings, units)
    if len(banks) != 4:
        raise CheckError("the pin and region checks need the four banks")
    check_pins(report, design, banks, settings, units)
    check_regions(report, design, banks, sizes, settings, units)
    check_scan(report, design, settings)
    check_layers(report, design, settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--synth", required=True, help="flat synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--negative", action="store_true",
                        help="plant faults in copies of the DEF and pass only if each is caught")
    args = parser.parse_args()
    if args.negative:
        return negative(args)

    report = Report()
    try:
        run_checks(report, args.layout, args)
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error!r}")
        return 1
    if report.failed:
        print(f"check_floorplan: FAIL, {report.failed} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
