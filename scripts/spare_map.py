#!/usr/bin/env python3
"""Spare cells and revision cells of the final layout.

Counts the spare cells by kind and cluster, checks that every standard-cell site of the rows lies
within reach of a spare of each kind, that unused spares are fixed with their inputs tied and their
outputs open, and that the revision pairs stand side by side with one cell of each driving the
ID read logic. With --negative, faults planted in memory must each be caught.
"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import vt_mix  # noqa: E402

from check_floorplan import CheckError, Report  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_c(\d+)_tie_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d+)_tie_net_(\d+)$")
REVISION = re.compile(r"^u_csr\.g_rev\[(\d+)\]\.u_rev_bit\.u_tie_(high|low)$")
REVISION_BITS = 8
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
SWAPPED = {"E", "W", "FE", "FW"}
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|FN|FS)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"\s+STEP\s+(\d+)\s+(\d+)\s*;\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CHUNK = 4096

# Distance colours: share of the reach, red, green, blue
RAMP = [(0.0, (26, 152, 80)), (0.5, (255, 255, 191)), (0.8, (253, 174, 97)), (1.0, (215, 48, 39))]
BEYOND = (110, 0, 110)
NO_SITE = (255, 255, 255)
MACRO_GREY = (176, 176, 176)
SPARE_MARK = (0, 0, 0)
REVISION_MARK = (31, 95, 214)
DIGITS = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
}


def say(text):
    print(f"spare_map: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Reading

def read_lef(platform):
    paths = [os.path.join(platform, "lef", name) for name in CELL_LEFS + MACRO_LEFS]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
    sizes, pins = check_floorplan.read_lef_sizes(paths)
    directions = {macro: {pin: direction for pin, direction, _ in found} for macro, found in pins.items()}
    macros, _ = check_floorplan.read_lef_sizes(paths[len(CELL_LEFS):])
    return sizes, directions, set(macros)


def read_header(path):
    """Units, die, rows and the declared size of each section, from the lines outside the sections."""
    header = {"units": None, "die": None, "rows": [], "declared": {}, "end": False}
    with open(path) as layout:
        for line in layout:
            if line[:1] in (" ", "\t", "\n", ""):
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                header["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: unparsed DIEAREA: {line.strip()}")
                header["die"] = tuple(numbers)
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise CheckError(f"{path}: unparsed ROW: {line.strip()}")
                name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                header["rows"].append((name, site, int(x), int(y), orient, int(across), int(up),
                                       int(step_x), int(step_y)))
            elif line.startswith("END DESIGN"):
                header["end"] = True
            else:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", line)
                if match:
                    header["declared"][match.group(1)] = int(match.group(2))
    for key, what in (("units", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW statements"), ("end", "END DESIGN")):
        if not header[key]:
            raise CheckError(f"{path}: no {what}")
    for section in ("COMPONENTS", "NETS"):
        if section not in header["declared"]:
            raise CheckError(f"{path}: no {section} section")
    return header


def read_components(path, declared):
    components = {}
    for statement in check_floorplan.def_statements(path, "COMPONENTS"):
        head = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not head:
            raise CheckError(f"unparsed component: {statement[:100]}")
        rest = head.group(3) + " "
        place = PLACEMENT.search(rest)
        if place is None and re.search(r"\b(PLACED|FIXED|FIRM|COVER)\b", rest):
            raise CheckError(f"unparsed component placement: {statement[:100]}")
        name = plain(head.group(1))
        if place:
            components[name] = (head.group(2), place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            components[name] = (head.group(2), None, None, None, None)
    if len(components) != declared:
        raise CheckError(f"{path}: read {len(components)} components of the {declared} declared")
    return components


def read_nets(path, declared, wanted):
    """Connections of the nets that touch an instance that wanted() accepts, and the count of all nets."""
    nets = {}
    count = 0
    for statement in check_floorplan.def_statements(path, "NETS"):
        head = statement.split(" + ", 1)[0].rstrip(" ;")
        match = re.match(r"^-\s+(\S+)", head)
        if not match or CONNECTION.sub("", head[match.end():]).strip():
            raise CheckError(f"unparsed net: {statement[:100]}")
        count += 1
        name = plain(match.group(1))
        connections = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head[match.end():])]
        if TIE_NET.match(name) or any(wanted(inst) for inst, _ in connections):
            nets[name] = connections
    if count != declared:
        raise CheckError(f"{path}: read {count} nets of the {declared} declared")
    return nets


def read_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    say(f"reading the header and rows of {path}")
    design = read_header(path)
    say(f"{len(design['rows'])} rows; reading {design['declared']['COMPONENTS']} components")
    design["components"] = read_components(path, design["declared"]["COMPONENTS"])
    say(f"reading {design['declared']['NETS']} nets, keeping those of spare and revision cells")
    design["nets"] = read_nets(path, design["declared"]["NETS"],
                               lambda inst: inst.startswith("spare_") or ".u_rev_bit." in inst)
    say(f"kept {len(design['nets'])} nets")
    return design


# Cells

def cell_box(design, sizes, name):
    master, _, x, y, orient = design["components"][name]
    units = design["units"]
    width, height = (round(value * units) for value in sizes[master])
    if orient in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def find_spares(design, sizes):
    """Spares and ties by name, each with its cluster, kind, master, status and box."""
    spares = {}
    ties = {}
    strays = []
    for name, (master, status, x, *_) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        tie = TIE.match(name)
        spare = SPARE.match(name)
        if tie:
            target, cluster, kind = ties, int(tie.group(1)), "tie"
        elif spare:
            target, cluster, kind = spares, int(spare.group(1)), spare.group(2)
        else:
            strays.append(name)
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        if x is None:
            raise CheckError(f"spare {name} is not placed")
        target[name] = {"cluster": cluster, "kind": kind, "master": master, "status": status,
                        "box": cell_box(design, sizes, name)}
    if strays:
        raise CheckError(f"{len(strays)} cells named spare_ fit no spare or tie name, such as {strays[0]}")
    if not spares:
        raise CheckError("no spare cells in the layout")
    return spares, ties


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def pin_nets(nets):
    found = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            found[inst, pin] = net
    return found


# Checks

def check_mix(report, design, spares, ties, settings):
    """Count the spares by kind and cluster, and compare each cluster with the mix."""
    units = design["units"]
    cells = sum(1 for master, *_ in design["components"].values()
                if not vt_mix.ASIDE.match(master) and not vt_mix.MACRO.match(master))
    by_kind = Counter(info["kind"] for info in spares.values())
    masters = {}
    for info in spares.values():
        masters.setdefault(info["kind"], set()).add(info["master"])
    clusters = sorted({info["cluster"] for info in list(spares.values()) + list(ties.values())})
    say(f"{len(spares)} spare cells and {len(ties)} tie cells in {len(clusters)} clusters: "
        f"{100 * len(spares) / cells:.2f}% of the {cells:,} cells, {100 * (len(spares) + len(ties)) / cells:.2f}% "
        "with the ties (cells: all components but fill, decap, taps and the SRAM macros)")
    for kind in sorted(by_kind):
        say(f"  {kind:<10} {by_kind[kind]:>5}  {', '.join(sorted(masters[kind]))}")

    # Compare the clusters with the mix
    want = Counter(master for master in settings["spare_mix"])
    problems = []
    places = {}
    for cluster in clusters:
        members = [info for info in spares.values() if info["cluster"] == cluster]
        tie_count = sum(1 for info in ties.values() if info["cluster"] == cluster)
        have = Counter(info["master"] for info in members)
        if have != want:
            missing = want - have
            extra = have - want
            problems.append(f"c{cluster:02d} lacks {dict(missing)} and holds {dict(extra)} beyond the mix")
        for info in members:
            short = info["master"].split("_")[0].lower()
            if info["kind"] != short:
                problems.append(f"a c{cluster:02d} spare named {info['kind']} is a {info['master']}")
        boxes = [info["box"] for info in members] + [info["box"] for info in ties.values() if info["cluster"] == cluster]
        x = sum(centre(box)[0] for box in boxes) / len(boxes) / units
        y = sum(centre(box)[1] for box in boxes) / len(boxes) / units
        places[cluster] = (x, y, len(members), tie_count)
    for cluster, (x, y, count, tie_count) in places.items():
        say(f"  c{cluster:02d} at ({x:7.2f}, {y:7.2f}) um: {count} spares, {tie_count} ties")
    report.result("mix", not problems, f"{len(clusters)} clusters of the {sum(want.values())} cells of the mix, "
                  f"{len(spares)} spares ({100 * len(spares) / cells:.2f}% of {cells:,} cells) and {len(ties)} ties"
                  if not problems else "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
    return {"cells": cells, "by_kind": by_kind, "masters": masters, "clusters": places}


def sample_sites(design, sizes, macros, settings, pitch):
    """Sample centres of the sites that no macro covers, every row, one site a pitch along each run."""
    units = design["units"]
    site = round(float(settings["site_width"]) * units)
    height = round(float(settings["row_height"]) * units)
    per_sample = max(1, int(pitch * units) // site)
    boxes = [cell_box(design, sizes, name) for name, (master, *_) in design["components"].items()
             if master in macros and design["components"][name][2] is not None]
    xs, ys, rows, indices, spans = [], [], [], [], []
    total = 0
    covered = 0
    for name, _, x0, y0, _, across, up, step_x, _ in design["rows"]:
        if up != 1:
            raise CheckError(f"row {name} is not horizontal")
        if step_x != site:
            raise CheckError(f"row {name} steps {step_x} units, the site is {site}")
        free = np.ones(across, dtype=bool)
        for bx0, by0, bx1, by1 in boxes:
            if by0 < y0 + height and y0 < by1:
                first = max(0, (bx0 - x0) // site)
                last = min(across, -(-(bx1 - x0) // site))
                if first < last:
                    free[first:last] = False
        total += across
        covered += int((~free).sum())
        # Sample the middle of each group
        edges = np.flatnonzero(np.diff(np.concatenate(([0], free.astype(np.int8), [0]))))
        for start, end in zip(edges[0::2], edges[1::2]):
            for first in range(start, end, per_sample):
                last = min(first + per_sample, end)
                index = first + (last - first - 1) // 2
                xs.append(x0 + index * site + site / 2)
                ys.append(y0 + height / 2)
                rows.append(name)
                indices.append(index)
                spans.append((x0 + first * site, x0 + last * site, y0, y0 + height))
    if not xs:
        raise CheckError("no free site in the rows")
    allowance = (per_sample // 2) * site / units
    return {"x": np.array(xs) / units, "y": np.array(ys) / units, "rows": rows, "indices": indices,
            "spans": np.array(spans) / units, "sites": total, "covered": covered, "per_sample": per_sample,
            "pitch": per_sample * site / units, "allowance": allowance}


def nearest(samples, points):
    """Distance from each sample to the nearest point, and that point's index."""
    distance = np.empty(len(samples["x"]))
    which = np.empty(len(samples["x"]), dtype=np.int64)
    px = points[:, 0][None, :]
    py = points[:, 1][None, :]
    for first in range(0, len(distance), CHUNK):
        dx = samples["x"][first:first + CHUNK, None] - px
        dy = samples["y"][first:first + CHUNK, None] - py
        squares = dx * dx + dy * dy
        which[first:first + CHUNK] = squares.argmin(axis=1)
        distance[first:first + CHUNK] = np.sqrt(squares.min(axis=1))
    return distance, which


def reach_by_kind(design, spares, samples, kinds, left_out=()):
    units = design["units"]
    found = {}
    for kind in kinds:
        names = sorted(name for name, info in spares.items() if info["kind"] == kind and name not in left_out)
        if not names:
            found[kind] = None
            continue
        points = np.array([centre(spares[name]["box"]) for name in names]) / units
        distance, which = nearest(samples, points)
        worst = int(distance.argmax())
        found[kind] = {"distance": distance, "worst": worst, "worst_um": float(distance[worst]),
                       "spare": names[which[worst]]}
    return found


def check_reach(report, design, spares, samples, reach, used):
    kinds = sorted({info["kind"] for info in spares.values()})
    limit = reach - samples["allowance"]
    say(f"{len(samples['x']):,} samples: every row, every {samples['per_sample']}th site "
        f"({samples['pitch']:.3f} um) of {samples['sites'] - samples['covered']:,} free sites "
        f"({samples['covered']:,} of {samples['sites']:,} sites under macros left out)")
    say(f"a kind passes when its worst sampled distance is at most {reach:g} - {samples['allowance']:.3f} "
        f"= {limit:.3f} um, since no site lies farther than {samples['allowance']:.3f} um from its sample")
    found = reach_by_kind(design, spares, samples, kinds)
    far = []
    for kind in kinds:
        entry = found[kind]
        worst = entry["worst"]
        where = (f"site {samples['indices'][worst]} of {samples['rows'][worst]} "
                 f"({samples['x'][worst]:.2f}, {samples['y'][worst]:.2f} um)")
        entry["where"] = where
        good = entry["worst_um"] <= limit
        say(f"  {kind:<10} worst {entry['worst_um']:6.2f} um at {where}, nearest {entry['spare']}"
            + ("" if good else "  FAR"))
        if not good:
            far.append(kind)
    if used:
        left = reach_by_kind(design, spares, samples, kinds, left_out=used)
        for kind in kinds:
            if left[kind] is None:
                say(f"  note: no {kind} spare is left unused")
            elif left[kind]["worst_um"] > found[kind]["worst_um"]:
                say(f"  note: without the used spares, the worst {kind} distance grows to {left[kind]['worst_um']:.2f} um")
    worst_kind = max(kinds, key=lambda kind: found[kind]["worst_um"])
    worst = found[worst_kind]
    report.result("reach", not far, f"every site within {reach:g} um of each of {len(kinds)} kinds, worst "
                  f"{worst['worst_um']:.2f} um ({worst_kind}) with {samples['allowance']:.3f} um allowance"
                  if not far else f"{len(far)} of {len(kinds)} kinds farther than {limit:.3f} um from a site, worst "
                  f"{worst_kind} {worst['worst_um']:.2f} um at {worst['where']}")
    return found


def check_fixed(report, spares, ties):
    loose = sorted(f"{name} {info['status']}" for name, info in list(spares.items()) + list(ties.items())
                   if info["status"] != "FIXED")
    report.result("fixed", not loose, f"all {len(spares)} spares and {len(ties)} ties FIXED"
                  if not loose else f"{len(loose)} not FIXED: " + ", ".join(loose[:5]))


def check_ties(report, design, spares, ties, directions, used):
    nets = pin_nets(design["nets"])
    problems = []
    tied = 0

    # Check each tie net's driver
    for net, connections in design["nets"].items():
        if not TIE_NET.match(net):
            continue
        drivers = [inst for inst, pin in connections if inst in ties and directions[ties[inst]["master"]].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            problems.append(f"tie net {net} has {len(drivers)} tie drivers")
    for name, info in ties.items():
        outputs = [pin for pin, direction in directions[info["master"]].items() if direction == "OUTPUT"]
        if not any(TIE_NET.match(nets.get((name, pin), "")) for pin in outputs):
            problems.append(f"tie {name} drives no tie net")

    # Check each spare's inputs
    for name in sorted(spares):
        info = spares[name]
        for pin, direction in sorted(directions[info["master"]].items()):
            if direction != "INPUT":
                continue
            net = nets.get((name, pin))
            if name in used:
                if net is None:
                    problems.append(f"used spare {name} has {pin} open")
                elif TIE_NET.match(net):
                    problems.append(f"used spare {name} keeps {pin} on {net}")
            elif net is None or not TIE_NET.match(net):
                problems.append(f"{name} {pin} is on {net or 'no net'}, not a tie net")
            else:
                tied += 1
    report.result("ties", not problems, f"{tied} spare inputs on {sum(1 for net in design['nets'] if TIE_NET.match(net))}"
                  f" tie nets, {len(used)} {'spare' if len(used) == 1 else 'spares'} used" if not problems else
                  "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))


def check_outputs(report, design, spares, directions, used):
    nets = pin_nets(design["nets"])
    connected = []
    for name in sorted(spares):
        if name in used:
            continue
        for pin, direction in directions[spares[name]["master"]].items():
            if direction == "OUTPUT" and (name, pin) in nets:
                connected.append(f"{name} {pin} on {nets[name, pin]}")
    report.result("outputs", not connected, f"the outputs of {len(spares) - len(used)} unused spares open"
                  if not connected else f"{len(connected)} connected: " + ", ".join(connected[:4]))


def check_revision(report, design, sizes, settings, want):
    units = design["units"]
    site = round(float(settings["site_width"]) * units)
    nets = pin_nets(design["nets"])
    pairs = defaultdict(dict)
    for name in design["components"]:
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = name
    problems = []
    value = 0
    bits = {}
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            problems.append(f"bit {bit} has {' and '.join(sorted(pair)) or 'no'} tie cells")
            continue
        boxes = {}
        driving = []
        for side, name in pair.items():
            master, status, *_ = design["components"][name]
            if not master.startswith("TIEHI" if side == "high" else "TIELO"):
                problems.append(f"{name} is a {master}")
            if status != "FIXED":
                problems.append(f"{name} is {status or 'unplaced'}")
            if status is None:
                continue
            boxes[side] = cell_box(design, sizes, name)
            for pin in ("H", "L"):
                net = nets.get((name, pin))
                if net and any(inst != name for inst, _ in design["nets"][net]):
                    driving.append(side)
        if len(boxes) == 2:
            left, right = sorted(boxes.values())
            gap = right[0] - left[2]
            if left[1] != right[1]:
                problems.append(f"bit {bit} pair in two rows, at y {left[1] / units:.2f} and {right[1] / units:.2f} um")
            elif not 0 <= gap <= site:
                problems.append(f"bit {bit} pair {gap / units:.3f} um apart")
        if len(driving) != 1:
            problems.append(f"bit {bit}: {len(driving)} of its tie cells drive loads")
            continue
        bits[bit] = 1 if driving[0] == "high" else 0
        value |= bits[bit] << bit
    extra = sorted(set(pairs) - set(range(REVISION_BITS)))
    if extra:
        problems.append(f"revision bits {extra} beyond {REVISION_BITS}")
    shown = " ".join(f"{bit}:{bits.get(bit, '?')}" for bit in reversed(range(REVISION_BITS)))
    complete = len(bits) == REVISION_BITS
    say(f"revision bits {shown}" + (f", byte 0x{value:02x}" if complete else ""))
    if complete and want is not None and value != want:
        problems.append(f"byte 0x{value:02x}, want 0x{want:02x}")
    report.result("revision", not problems, f"{REVISION_BITS} pairs fixed and abutting, byte 0x{value:02x}"
                  + (" as required" if want is not None else "") if not problems else "; ".join(problems[:4]))
    return {"bits": bits, "value": value if complete else None}


def run_checks(report, design, context, args, used):
    sizes, directions, macros, settings = context["sizes"], context["directions"], context["macros"], context["settings"]
    unknown = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {unknown[0]}")
    spares, ties = find_spares(design, sizes)
    used = set(used)
    strangers = sorted(used - set(spares))
    if strangers:
        raise CheckError(f"--used names {len(strangers)} cells that are no spare, such as {strangers[0]}")
    counted = check_mix(report, design, spares, ties, settings)
    say("sampling the sites of the rows")
    samples = sample_sites(design, sizes, macros, settings, args.pitch)
    found = check_reach(report, design, spares, samples, args.reach, used)
    check_fixed(report, spares, ties)
    check_ties(report, design, spares, ties, directions, used)
    check_outputs(report, design, spares, directions, used)
    revision = check_revision(report, design, sizes, settings, args.revision)
    return {"spares": spares, "ties": ties, "counted": counted, "samples": samples, "found": found,
            "revision": revision}


# Map

def colour_of(share):
    if share > 1.0:
        return BEYOND
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(lower + (upper - lower) * part) for lower, upper in zip(start, end))
    return RAMP[-1][1]


def fill(image, scale, top, box, colour):
    """Paint the pixels whose centres fall in a box given in um, north up."""
    height = image.shape[0]
    x0, y0, x1, y1 = box
    first_x = max(0, int(np.ceil(x0 * scale - 0.5)))
    last_x = min(image.shape[1], int(np.ceil(x1 * scale - 0.5)))
    first_y = max(0, int(np.ceil((top - y1) * scale - 0.5)))
    last_y = min(height, int(np.ceil((top - y0) * scale - 0.5)))
    if first_x < last_x and first_y < last_y:
        image[first_y:last_y, first_x:last_x] = colour


def frame(image, scale, top, box, colour):
    x0, y0, x1, y1 = box
    pixel = 1.0 / scale
    for edge in ((x0, y0, x1, y0 + pixel), (x0, y1 - pixel, x1, y1), (x0, y0, x0 + pixel, y1), (x1 - pixel, y0, x1, y1)):
        fill(image, scale, top, edge, colour)


def text(image, left, top, label, size):
    for number, digit in enumerate(label):
        for row, bits in enumerate(DIGITS[digit]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (4 * number + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = (0, 0, 0)


def write_png(path, image, metadata):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in metadata.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as picture:
        picture.write(data)


def draw_map(path, design, context, result, args):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    scale = args.scale
    margin = 12
    bar = 40
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height + 2 * margin + bar, width + 2 * margin, 3), 255, dtype=np.uint8)
    plot = image[margin:margin + height, margin:margin + width]
    plot[:] = NO_SITE
    top = die[3]

    # Paint the worst distance
    samples = result["samples"]
    worst = np.max([entry["distance"] for entry in result["found"].values()], axis=0)
    for span, distance in zip(samples["spans"], worst):
        fill(plot, scale, top, (span[0], span[2], span[1], span[3]), colour_of(distance / args.reach))

    # Mark macros and spare cells
    sizes, macros = context["sizes"], context["macros"]
    for name, (master, _, x, *_) in design["components"].items():
        if master in macros and x is not None:
            box = tuple(value / units for value in cell_box(design, sizes, name))
            fill(plot, scale, top, box, MACRO_GREY)
            frame(plot, scale, top, box, (0, 0, 0))
    members = defaultdict(list)
    for info in list(result["spares"].values()) + list(result["ties"].values()):
        box = tuple(value / units for value in info["box"])
        members[info["cluster"]].append(box)
        fill(plot, scale, top, box, SPARE_MARK)
    for boxes in members.values():
        outline = (min(box[0] for box in boxes) - 1.0, min(box[1] for box in boxes) - 1.0,
                   max(box[2] for box in boxes) + 1.0, max(box[3] for box in boxes) + 1.0)
        frame(plot, scale, top, outline, SPARE_MARK)
    for name in design["components"]:
        if REVISION.match(name) and design["components"][name][2] is not None:
            box = tuple(value / units for value in cell_box(design, sizes, name))
            fill(plot, scale, top, (box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5), REVISION_MARK)

    # Draw the colour bar
    left = margin
    span = min(width, 400)
    bar_top = margin + height + 10
    for column in range(span):
        share = 1.2 * column / span
        image[bar_top:bar_top + 10, left + column] = colour_of(share)
    for tick in range(0, int(1.2 * args.reach) + 1, 5):
        column = left + int(round(tick / (1.2 * args.reach) * span))
        if column >= left + span:
            break
        image[bar_top + 10:bar_top + 14, column] = (0, 0, 0)
        text(image, max(0, column - 3), bar_top + 16, str(tick), 2)
    write_png(path, image, {
        "Title": "ldl spare cells: worst distance over the kinds",
        "Software": "scripts/spare_map.py",
        "Source": args.layout,
        "Description": f"green to red: 0 to {args.reach:g} um, purple beyond; black: spare clusters; "
                       "blue: revision cells; grey: SRAM macros; white: no site",
    })
    say(f"wrote {path}, {image.shape[1]} x {image.shape[0]} px")


# Report

def write_report(path, args, result):
    samples = result["samples"]
    counted = result["counted"]
    spares = result["spares"]
    rows = []
    for kind in sorted(result["found"]):
        entry = result["found"][kind]
        rows.append((kind, ", ".join(sorted(counted["masters"][kind])), f"{counted['by_kind'][kind]}",
                     f"{entry['worst_um']:.2f}", entry["where"],
                     "PASS" if entry["worst_um"] <= args.reach - samples["allowance"] else "FAIL"))
    rows.append(("Total", "", f"{len(spares)}", f"{max(entry['worst_um'] for entry in result['found'].values()):.2f}",
                 "", ""))
    revision = result["revision"]
    byte = "unknown" if revision["value"] is None else f"0x{revision['value']:02x}"
    lines = [
        f".. Generated by scripts/spare_map.py from {args.layout}. Do not edit.",
        "",
        "Spare cells of ldl",
        "==================",
        "",
        f"{len(spares)} spare cells and {len(result['ties'])} tie cells stand in {len(counted['clusters'])} clusters,",
        f"{100 * len(spares) / counted['cells']:.2f}% of the {counted['cells']:,} cells"
        f" ({100 * (len(spares) + len(result['ties'])) / counted['cells']:.2f}% with the ties; fill, decap, taps",
        "and the SRAM macros are not counted as cells).",
        "",
        "The distance runs from the centre of each site to the centre of the nearest spare of the kind,",
        f"sampled in every row at every {samples['per_sample']}th site ({samples['pitch']:.3f} um), so that no site",
        f"lies more than {samples['allowance']:.3f} um from its sample; a kind passes when its worst sampled",
        f"distance is at most {args.reach:g} um less the allowance. Sites under the SRAM macros are left out;",
        "sites under placement blockages count.",
        "",
    ]
    lines += vt_mix.rst_table(("Kind", "Cell", "Count", "Worst um", "Worst site", "Result"), rows, right=(2, 3))
    lines += ["", f"Revision byte {byte}, bit 7 to bit 0: "
              + " ".join(str(revision["bits"].get(bit, "?")) for bit in reversed(range(REVISION_BITS))) + ".", ""]
    with open(path, "w") as view:
        view.write("\n".join(lines))
    say(f"wrote {path}")


# Planted faults

def without_cluster(design, cluster):
    prefix = f"spare_c{cluster:02d}_"
    planted = dict(design)
    planted["components"] = {name: value for name, value in design["components"].items() if not name.startswith(prefix)}
    planted["nets"] = {name: [(inst, pin) for inst, pin in connections if not inst.startswith(prefix)]
                       for name, connections in design["nets"].items() if not name.startswith(prefix)}
    return planted


def moved(design, name, distance):
    planted = dict(design)
    planted["components"] = dict(design["components"])
    master, status, x, y, orient = planted["components"][name]
    planted["components"][name] = (master, status, x + distance, y, orient)
    return planted


def with_status(design, name, status):
    planted = dict(design)
    planted["components"] = dict(design["components"])
    master, _, x, y, orient = planted["components"][name]
    planted["components"][name] = (master, status, x, y, orient)
    return planted


def rewired(design, inst, pin, net, loads=()):
    planted = dict(design)
    planted["nets"] = {name: [connection for connection in connections if connection != (inst, pin)]
                       for name, connections in design["nets"].items()}
    planted["nets"].setdefault(net, []).extend([(inst, pin)] + list(loads))
    return planted


def widest_hole(result):
    """The cluster whose loss leaves the farthest sample from the other clusters' centres."""
    samples = result["samples"]
    clusters = sorted(result["counted"]["clusters"].items())
    points = np.array([(x, y) for _, (x, y, _, _) in clusters])
    worst = []
    for index in range(len(clusters)):
        distance, _ = nearest(samples, np.delete(points, index, axis=0))
        worst.append(float(distance.max()))
    best = int(np.argmax(worst))
    return clusters[best][0], worst[best]


def negative(design, context, args):
    say("checking the clean layout")
    clean = Report()
    try:
        result = run_checks(clean, design, context, args, args.used_names)
    except CheckError as error:
        say(f"FAIL, the clean layout cannot be checked: {error}")
        return 1

    low = "u_csr.g_rev[0].u_rev_bit.u_tie_low"
    if low not in design["components"]:
        say(f"FAIL, could not plant: no {low}")
        return 1
    cluster, hole = widest_hole(result)
    unused = [name for name in sorted(result["spares"]) if name not in args.used_names]
    gate = next((name for name in unused if result["spares"][name]["kind"] == "nand2x1"), None)
    if gate is None:
        say("FAIL, could not plant: no unused NAND2 spare")
        return 1
    first = unused[0]
    output = next(pin for pin, direction in context["directions"][result["spares"][gate]["master"]].items()
                  if direction == "OUTPUT")
    plants = [
        (f"cluster c{cluster:02d} removed ({hole:.1f} um from a sample to the next centre)",
         without_cluster(design, cluster), "reach", ()),
        ("revision bit 0's low tie moved 5.4 um east", moved(design, low, round(5.4 * design["units"])), "revision", ()),
        (f"{first} PLACED, not FIXED", with_status(design, first, "PLACED"), "fixed", ()),
        (f"{gate} input B on a logic net", rewired(design, gate, "B", "planted_logic_net"), "ties", ()),
        (f"{gate} output {output} driving a load",
         rewired(design, gate, output, "planted_output_net", [("planted_load", "A")]), "outputs", ()),
        (f"{first} named used while still tied", design, "ties", (first,)),
    ]

    # Plant each fault
    # A fault aimed at a check that fails on the clean layout already could not show, so it is
    # left out and the run fails.
    caught_count = 0
    unshown = []
    for name, planted, check, used in plants:
        if check in clean.failed_names:
            say(f"not planting {name}: the {check} check fails on the clean layout already")
            unshown.append(name)
            continue
        say(f"planting {name}")
        report = Report()
        try:
            run_checks(report, planted, context, args, list(args.used_names) + list(used))
        except CheckError as error:
            say(f"cannot check: {error}")
        caught = check in report.failed_names
        say(f"{name} {'caught by' if caught else 'MISSED by'} the {check} check")
        caught_count += caught

    shown = len(plants) - len(unshown)
    failed = clean.failed or caught_count != len(plants)
    verdict = "passes" if not clean.failed else f"fails {', '.join(clean.failed_names)}"
    say(f"{'FAIL' if failed else 'PASS'}, the clean layout {verdict}; {caught_count} of {shown} planted faults "
        f"caught" + (f", {len(unshown)} not planted" if unshown else ""))
    return 1 if failed else 0


def read_used(values):
    names = []
    for value in values:
        if os.path.isfile(value):
            with open(value) as listing:
                for line in listing:
                    line = line.split("#", 1)[0].strip()
                    if line:
                        names.append(line)
        elif SPARE.match(value):
            names.append(value)
        else:
            raise CheckError(f"--used {value} is neither a file nor a spare name")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--reach", type=float, help="largest distance from a site to a spare of each kind, um "
                        "(spare_reach of the settings by default)")
    parser.add_argument("--pitch", type=float, default=1.0, help="sample pitch along the rows, um, at most 1")
    parser.add_argument("--used", nargs="+", default=[], metavar="NAME_OR_FILE",
                        help="spares that an ECO used, by name or in files of one name a line")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="required revision byte, such as 0x01")
    parser.add_argument("--map", help="write the distance map to this PNG")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um of the map")
    parser.add_argument("--report", help="write the table of kinds as reStructuredText to this file")
    parser.add_argument("--negative", action="store_true",
                        help="also plant faults in memory and pass only if the clean layout passes and each is caught")
    args = parser.parse_args()
    if not 0 < args.pitch <= 1.0:
        parser.error("--pitch must be above 0 and at most 1 um")

    try:
        if not os.path.isfile(args.settings):
            raise CheckError(f"no settings {args.settings}")
        say(f"settings {args.settings}")
        settings = check_floorplan.read_settings(args.settings)
        for key in ("spare_mix", "spare_reach", "site_width", "row_height"):
            if key not in settings:
                raise CheckError(f"{args.settings} sets no {key}")
        if args.reach is None:
            args.reach = float(settings["spare_reach"])
        args.used_names = read_used(args.used)
        say(f"cell views from {args.platform}")
        sizes, directions, macros = read_lef(args.platform)
        design = read_design(args.layout)
        context = {"sizes": sizes, "directions": directions, "macros": macros, "settings": settings}
        if args.negative:
            return negative(design, context, args)
        report = Report()
        result = run_checks(report, design, context, args, args.used_names)
        if args.map:
            draw_map(args.map, design, context, result, args)
        if args.report:
            write_report(args.report, args, result)
    except (OSError, KeyError, ValueError, CheckError) as error:
        say(f"FAIL, cannot check: {error!r}")
        return 1
    if report.failed:
        say(f"FAIL, {report.failed} {'check' if report.failed == 1 else 'checks'} failed: {', '.join(report.failed_names)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
