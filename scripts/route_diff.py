#!/usr/bin/env python3
"""Compare two routed DEFs of one block: cells added, removed, resized and moved, nets routed
again, and the wire that the changed nets lay inside a box before and after.

A net counts as routed again when its routing text differs. The wire inside the box is the
length of the changed nets' routed segments that lies inside it, summed over layers. Fails when
a DEF cannot be read, and with --box when the changed nets lay more wire inside the box after
than before.
"""

import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^(FILLER|TAPCELL)")


def read(path):
    units = None
    cells = {}
    nets = {}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*(COMPONENTS|NETS) \d+", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                record = [stripped]
            elif record:
                record.append(stripped)
            else:
                continue
            if not stripped.endswith(";"):
                continue
            text = " ".join(record)
            record = []
            name = text.split()[1]
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise RuntimeError(f"unparsed component: {text[:100]}")
                cells[name] = (match.group(2), match.group(3), match.group(4), match.group(5))
            else:
                nets[name] = text
    if units is None or not cells or not nets:
        raise RuntimeError(f"{path} has no units, components or nets")
    return units, cells, nets


def segments(text):
    """Routed segments (layer, x0, y0, x1, y1) of a net's text, '*' taken from the point before."""
    result = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\S+)\s+(?:TAPER\s+)?(.*)", part)
        if not match:
            continue
        layer = match.group(1)
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2))
        if len(points) < 2:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            result.append((layer, x, y, nx, ny))
            x, y = nx, ny
    return result


def inside(segs, box, units):
    x0, y0, x1, y1 = (value * units for value in box)
    total = 0
    for _, ax, ay, bx, by in segs:
        lo_x, hi_x = max(min(ax, bx), x0), min(max(ax, bx), x1)
        lo_y, hi_y = max(min(ay, by), y0), min(max(ay, by), y1)
        if lo_x > hi_x or lo_y > hi_y:
            continue
        total += (hi_x - lo_x) + (hi_y - lo_y)
    return total / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--label", default="box")
    args = parser.parse_args()
    try:
        units, cells_a, nets_a = read(args.before)
        units_b, cells_b, nets_b = read(args.after)
        if units != units_b:
            raise RuntimeError("the two DEFs have different units")
    except (OSError, RuntimeError) as error:
        print(f"route_diff: FAIL, cannot read: {error}")
        return 1

    logic_a = {name: cell for name, cell in cells_a.items() if not FILL.match(cell[0])}
    logic_b = {name: cell for name, cell in cells_b.items() if not FILL.match(cell[0])}
    added = sorted(set(logic_b) - set(logic_a))
    removed = sorted(set(logic_a) - set(logic_b))
    common = set(logic_a) & set(logic_b)
    resized = [name for name in common if logic_a[name][0] != logic_b[name][0]]
    moved = [name for name in common if logic_a[name][1:] != logic_b[name][1:]]
    fills = (sum(1 for cell in cells_a.values() if FILL.match(cell[0])),
             sum(1 for cell in cells_b.values() if FILL.match(cell[0])))
    changed = [name for name in nets_b if name in nets_a and nets_a[name] != nets_b[name]]
    new_nets = [name for name in nets_b if name not in nets_a]
    gone_nets = [name for name in nets_a if name not in nets_b]
    kinds = Counter(re.sub(r"\d+$", "", name) for name in added)
    print(f"route_diff: {args.before} -> {args.after}")
    print(f"route_diff: cells added {len(added)} ({', '.join(f'{k} {v}' for k, v in kinds.most_common())}), "
          f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; fill and taps {fills[0]} -> {fills[1]}")
    print(f"route_diff: nets routed again {len(changed)}, new {len(new_nets)}, gone {len(gone_nets)}, "
          f"unchanged {len(nets_b) - len(changed) - len(new_nets)}")
    if moved:
        print(f"route_diff: moved: {', '.join(sorted(moved)[:20])}")
    if not args.box:
        return 0
    before = sum(inside(segments(nets_a[name]), args.box, units) for name in changed + gone_nets)
    after = sum(inside(segments(nets_b[name]), args.box, units) for name in changed + new_nets)
    print(f"route_diff: wire of the changed nets in the {args.label} {tuple(args.box)}: "
          f"{before:.1f} um before, {after:.1f} um after")
    more = after > before
    print(f"route_diff: {'FAIL, the change lays more' if more else 'the change lays no more'} wire in the {args.label}")
    return 1 if more else 0


if __name__ == "__main__":
    sys.exit(main())
