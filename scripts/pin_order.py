#!/usr/bin/env python3
"""Pin order of the layout"""

import argparse
import os
import re
import sys
import tempfile

EDGES = ["west", "north", "east", "south"]
SUPPLY_USES = {"POWER", "GROUND"}

# DEF orientation as a map of a pin shape's offset from its placement point
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s+" + POINT + r"\s+" + POINT)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)")


class PinError(Exception):
    pass


def read_header(path):
    units = die = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS") or line.startswith("PINS"):
                break
    if not units or not die:
        raise PinError(f"{path}: no UNITS or DIEAREA before the components")
    return units, die


def read_pin_statements(path):
    statements = []
    found = False
    inside = False
    current = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if re.match(r"PINS\s+\d+\s*;", line):
                    inside = found = True
                continue
            if line.startswith("END PINS"):
                inside = False
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current))
                current = []
    if not found:
        raise PinError(f"{path}: no PINS section")
    if inside:
        raise PinError(f"{path}: PINS section has no end")
    if not statements:
        raise PinError(f"{path}: the PINS section is empty")
    return statements


def parse_pin(statement):
    """Return the pin's name, direction, use and its ports, each a list of absolute shapes."""
    name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    ports = []
    for text in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
        place = PLACE.search(text)
        shapes = []
        for layer, *numbers in SHAPE.findall(text):
            if not place:
                continue
            x0, y0, x1, y1 = (int(value) for value in numbers)
            turn = TURNS[place.group(3)]
            corners = [turn(x0, y0), turn(x1, y1)]
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        ports.append(shapes)
    return {
        "name": name,
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "ports": ports,
    }


def edge_of(box, die):
    touched = []
    if box[0] == die[0]:
        touched.append("west")
    if box[3] == die[3]:
        touched.append("north")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    return touched


def order_pins(path):
    units, die = read_header(path)
    pins = [parse_pin(statement) for statement in read_pin_statements(path)]
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    errors = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            layers = sorted({layer for shapes in pin["ports"] for layer, _ in shapes})
            count = sum(len(shapes) for shapes in pin["ports"])
            supplies.append((pin["name"], pin["use"].lower(), count, layers))
            continue
        for index, shapes in enumerate(pin["ports"]):
            label = pin["name"] if len(pin["ports"]) == 1 else f"{pin['name']} (port {index})"
            if not shapes:
                errors.append(f"{label} has no placed shape")
                continue
            if len(shapes) > 1:
                errors.append(f"{label} has {len(shapes)} shapes")
                continue
            layer, box = shapes[0]
            touched = edge_of(box, die)
            if len(touched) != 1:
                where = "off every edge" if not touched else "on the corner of " + " and ".join(touched)
                errors.append(f"{label} on {layer} at ({box[0] / units:.3f}, {box[1] / units:.3f}) is {where}")
                continue
            centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
            by_edge[touched[0]].append((label, pin["direction"].lower(), layer, centre))
    if errors:
        for error in errors[:10]:
            print(f"pin_order: {error}")
        raise PinError(f"{len(errors)} of {len(pins)} pins cannot be placed on an edge")
    if not any(by_edge.values()):
        raise PinError(f"{path}: no signal pins")

    # Sort west and east from south to north, north and south from west to east
    for edge in ("west", "east"):
        by_edge[edge].sort(key=lambda row: (row[3][1], row[3][0]))
    for edge in ("north", "south"):
        by_edge[edge].sort(key=lambda row: (row[3][0], row[3][1]))
    return units, die, by_edge, supplies


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_view(out, source, run, units, die, by_edge, supplies):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_order.py from {source} (commit {run}). Do not edit.",
        "",
        "Pin order of ldl",
        "================",
        "",
        f"The ports of ``ldl`` are listed where the final layout of commit {run} places them.",
        f"The die is {width:.3f} x {height:.3f} um with its origin at the south-west corner, and",
        "each coordinate is the centre of the pin shape in um. The west and east edges are",
        "listed from south to north, the north and south edges from west to east.",
        "",
    ]

    # Summary of the edges
    rows = []
    for edge in EDGES:
        pins = by_edge[edge]
        if not pins:
            rows.append((edge, "0", "", ""))
            continue
        along = [pin[3][1] if edge in ("west", "east") else pin[3][0] for pin in pins]
        layers = ", ".join(sorted({pin[2] for pin in pins}))
        rows.append((edge, str(len(pins)), layers, f"{min(along):.3f} to {max(along):.3f}"))
    lines += table(("Edge", "Pins", "Layers", "Span (um)"), rows)
    lines.append("")

    # Supply ports
    if supplies:
        lines += [
            "The supply ports stand on the power grid rather than on an edge:",
            "",
        ]
        lines += table(("Port", "Use", "Shapes", "Layers"),
                       [(name, use, str(count), ", ".join(layers)) for name, use, count, layers in supplies])
        lines.append("")

    # One table an edge
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        if not by_edge[edge]:
            lines += ["No pins.", ""]
            continue
        rows = [(str(number), name, direction, layer, f"{x:.3f}", f"{y:.3f}")
                for number, (name, direction, layer, (x, y)) in enumerate(by_edge[edge], 1)]
        lines += table(("#", "Port", "Dir", "Layer", "x (um)", "y (um)"), rows)
        lines.append("")
    with open(out, "w") as view:
        view.write("\n".join(lines))


# Planted faults

def drop_pins(text):
    return re.sub(r"^PINS \d+ ;.*?^END PINS\n", "", text, flags=re.S | re.M)


def move_pin_inside(text):
    """Move the first signal pin 5 um into the die."""
    section = re.search(r"^PINS \d+ ;", text, re.M)
    if not section:
        return text
    match = re.compile(r"^    - (?!VDD |VSS )\S+ [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", re.M).search(text, section.end())
    if not match:
        return text
    x, y = int(match.group(1)), int(match.group(2))
    start, end = match.span(1)[0], match.span(2)[1]
    return text[:start] + f"{x + 5000} {y + 5000}" + text[end:]


def negative(layout):
    text = open(layout).read()
    caught = 0
    plants = (("a DEF without PINS", drop_pins), ("a signal pin 5 um inside the die", move_pin_inside))
    for name, mutate in plants:
        bad = mutate(text)
        if bad == text:
            print(f"pin_order: FAIL, could not plant {name}")
            return 1
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as copy:
            copy.write(bad)
        print(f"pin_order: planting {name} in {copy.name}")
        try:
            order_pins(copy.name)
            print(f"pin_order: {name} MISSED")
        except PinError as error:
            print(f"pin_order: {name} caught: {error}")
            caught += 1
        finally:
            os.unlink(copy.name)
    print(f"pin_order: {'PASS' if caught == len(plants) else 'FAIL'}, {caught} of {len(plants)} planted faults caught")
    return 0 if caught == len(plants) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--out", help="reStructuredText view to write")
    parser.add_argument("--run", default="unknown", help="commit of the run that made the DEF")
    parser.add_argument("--negative", action="store_true",
                        help="plant faults in copies of the DEF and pass only if each is caught")
    args = parser.parse_args()
    if args.negative:
        return negative(args.layout)
    if not args.out:
        parser.error("give --out or --negative")

    print(f"pin_order: reading {args.layout}")
    try:
        units, die, by_edge, supplies = order_pins(args.layout)
    except (OSError, PinError) as error:
        print(f"pin_order: FAIL, {error}")
        return 1
    for edge in EDGES:
        print(f"pin_order: {edge} edge, {len(by_edge[edge])} pins")
    write_view(args.out, args.layout, args.run, units, die, by_edge, supplies)
    print(f"pin_order: wrote {args.out}, {sum(len(pins) for pins in by_edge.values())} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
