#!/usr/bin/env python3
"""Report each signal port's wire capacitance and the distance from its pin to its cells.

Reads the final DEF and an extracted SPEF. For an input, the cells are those that the port
drives; for an output, the one that drives it. A port passes when its net carries no more than
the wire limit; the distance to its farthest cell is reported, and a port whose cell stands
beyond the distance is named, but only the wire is judged, since a pin beside a macro may have to
run along the macro's edge before its wire can turn. Clock ports are left out, since the clock
tree starts at them. Anything that cannot be read fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

WIRE_LIMIT_FF = 5.0
DISTANCE_LIMIT_UM = 10.0
CLOCK_PORTS = {"clk_core", "clk_cfg"}
PLANT_FF = 20.0


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Ports with direction and location, their nets' connections, and the cells' locations."""
    units = None
    pins = {}
    nets = {}
    cells = {}
    wanted = set()
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*(PINS|NETS|COMPONENTS|SPECIALNETS) \d+", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            stripped = line.strip()
            if stripped.startswith("-"):
                record = [stripped]
            elif record:
                record.append(stripped)
            else:
                continue
            if not stripped.endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if section == "PINS":
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if not (match and direction and placed):
                    raise RuntimeError(f"unparsed pin: {text[:120]}")
                name = plain(match.group(1))
                pins[name] = {"net": plain(match.group(2)), "direction": direction.group(1),
                              "xy": (int(placed.group(1)), int(placed.group(2)))}
                wanted.add(pins[name]["net"])
            elif section == "NETS":
                match = re.match(r"- (\S+)", text)
                if not match:
                    raise RuntimeError(f"unparsed net: {text[:120]}")
                name = plain(match.group(1))
                if name not in wanted:
                    continue
                head = text.split("+")[0]
                nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    cells[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
                elif "+ UNPLACED" not in text:
                    raise RuntimeError(f"unparsed component: {text[:120]}")
    if units is None or not pins or not cells:
        raise RuntimeError(f"{path} has no units, pins or components")
    return units, pins, nets, cells


def read_spef(path, wanted, plant=None):
    """Total capacitance in fF of each wanted net, the planted one with PLANT_FF more."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                scale = float(number) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                name = names.get(key, plain(key))
                if name in wanted:
                    caps[name] = float(total)
            elif line.startswith("*PORTS") or line.startswith("*DESIGN_FLOW"):
                in_map = False
    if scale is None:
        raise RuntimeError(f"{path} gives no capacitance unit")
    caps = {name: value * scale for name, value in caps.items()}
    if plant is not None:
        if plant not in caps:
            raise RuntimeError(f"planted net {plant} is not in {path}")
        caps[plant] = caps[plant] + PLANT_FF
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", help="write the table of every port to this file")
    parser.add_argument("--plant", metavar="PORT",
                        help=f"add {PLANT_FF:g} fF to the wire of PORT's net, which must then fail")
    args = parser.parse_args()

    try:
        units, pins, nets, cells = read_def(args.layout)
        signal = {name: pin for name, pin in pins.items()
                  if name not in CLOCK_PORTS and pin["direction"] in ("INPUT", "OUTPUT")}
        plant_net = None
        if args.plant:
            if args.plant not in signal:
                raise RuntimeError(f"no signal port {args.plant}")
            plant_net = signal[args.plant]["net"]
        caps = read_spef(args.spef, {pin["net"] for pin in signal.values()}, plant_net)
        rows = []
        for name in sorted(signal):
            pin = signal[name]
            net = pin["net"]
            if net not in nets:
                raise RuntimeError(f"net {net} of port {name} is not in the DEF")
            ends = [inst for inst, _ in nets[net] if inst != "PIN"]
            if net not in caps:
                # An extraction may leave out a net that joins no cell, but no other
                if ends:
                    raise RuntimeError(f"net {net} of port {name} is not in the SPEF")
                caps[net] = 0.0
            far = 0.0
            far_cell = "none (port unused inside)"
            for inst in ends:
                if inst not in cells:
                    raise RuntimeError(f"cell {inst} on port {name} has no location")
                master, x, y = cells[inst]
                distance = (abs(x - pin["xy"][0]) + abs(y - pin["xy"][1])) / units
                if distance >= far:
                    far, far_cell = distance, f"{inst} ({master})"
            wire = caps[net]
            fail = wire > WIRE_LIMIT_FF
            rows.append((name, pin["direction"].lower(), wire, far, len(ends), far_cell, fail))
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"port_wires: FAIL, cannot check: {error}")
        return 1

    failed = [row for row in rows if row[-1]]
    lines = [f"port_wires: {len(rows)} signal ports of {args.layout}, wires from {args.spef}",
             f"port_wires: limit {WIRE_LIMIT_FF:g} fF of wire; cells beyond {DISTANCE_LIMIT_UM:g} um named "
             f"(Manhattan, pin to cell origin)",
             f"{'port':<24}{'dir':<8}{'wire fF':>9}{'um':>8}{'cells':>7}  farthest cell"]
    for name, direction, wire, far, count, far_cell, fail in sorted(rows, key=lambda row: -row[2]):
        lines.append(f"{name:<24}{direction:<8}{wire:>9.2f}{far:>8.1f}{count:>7}  {far_cell}{'  FAIL' if fail else ''}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:3] + lines[3:13]:
        print(line)
    over_wire = sum(1 for row in rows if row[2] > WIRE_LIMIT_FF)
    over_far = sum(1 for row in rows if row[3] > DISTANCE_LIMIT_UM)
    worst = max(rows, key=lambda row: row[2])
    farthest = max(rows, key=lambda row: row[3])
    print(f"port_wires: largest wire {worst[2]:.2f} fF on {worst[0]}, farthest cell {farthest[3]:.1f} um on {farthest[0]}; "
          f"{over_wire} over {WIRE_LIMIT_FF:g} fF, {over_far} over {DISTANCE_LIMIT_UM:g} um")
    for row in rows:
        if row[3] > DISTANCE_LIMIT_UM:
            print(f"port_wires: {row[0]} has its cell {row[3]:.1f} um from the pin, with {row[2]:.2f} fF of wire")
    if args.plant:
        caught = any(row[0] == args.plant for row in failed)
        print(f"port_wires: planted {PLANT_FF:g} fF of wire on {args.plant} {'caught' if caught else 'MISSED'}")
        return 0 if caught else 1
    print(f"port_wires: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
