#!/usr/bin/env python3
"""Clock gating plan table

Groups the synthesized flops by unit and by the clock gate in front of them, and estimates what
each unit's gates save from the activity and power of an earlier sign-off run of the ungated
design, whose registers keep their names.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 0.933e9
SUPPLY_V = 0.7
FLOP_CLOCK_PIN_F = 0.47e-15
GATE_CLOCK_PIN_F = 2.19e-15
GATED = re.compile(r"behind the clock gate (\S+)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"gating plan: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_record(path):
    flops = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed register record line: {line}")
        source, fate, instance, _pin, _polarity, detail = fields
        if fate not in ("kept", "merged", "copied", "removed"):
            fail(f"register {source} has fate {fate}")
        if fate != "kept":
            continue
        found = GATED.search(detail)
        flops[instance] = found.group(1) if found else None
    if not flops:
        fail(f"no kept register in {path}")
    return flops


def read_gates(netlist):
    text = Path(netlist).read_text()
    gates = {}
    for match in re.finditer(r"^\s*(ICG\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        enable = re.search(r"\.ENA\(\s*([^)]*?)\s*\)", body)
        if not enable:
            fail(f"gate {name} has no enable")
        gates[unescape(name)] = (cell, enable.group(1))
    if not gates:
        fail(f"no clock gate in {netlist}")
    return gates


def read_power(folder):
    table = Path(folder) / "power" / "instances.tsv"
    activity = Path(folder) / "activity" / "activity.tcl"
    for path in (table, activity):
        if not path.is_file():
            fail(f"missing {path}")
    power = {}
    lines = table.read_text().splitlines()
    if lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"unexpected header in {table}")
    for line in lines[1:]:
        fields = line.split("\t")
        power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    changes = {}
    for line in activity.read_text().splitlines():
        if not line.startswith("set "):
            continue
        found = ACTIVITY.match(line)
        if not found:
            fail(f"unparsed activity line: {line[:80]}")
        pin, rate, duty = found.groups()
        pin = unescape(pin)
        if pin.endswith(".QN"):
            changes[pin[:-3]] = float(rate) / CLOCK_HZ
        elif pin.endswith(".CLK") or pin in ("clk_core", "clk_cfg"):
            changes[pin] = (float(rate) / 2, float(duty))
        elif pin.endswith(".ce_in") or pin.endswith(".ENA"):
            changes[pin] = float(duty)
    return power, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--previous", required=True, help="folder of the earlier sign-off run")
    parser.add_argument("--gate-power-uw", type=float, default=0.97,
                        help="internal power of a gate at the workload, from the earlier run")
    parser.add_argument("--measured", help="folder of the sign-off run of the gated layout, to set against the plan")
    args = parser.parse_args()

    flops = read_record(args.record)
    gates = read_gates(args.netlist)
    power, changes = read_power(args.previous)
    print(f"gating plan: {len(flops)} flops, {len(gates)} gates, {len(power)} instances of power")

    # Collect each unit's groups
    units = defaultdict(lambda: {"flops": 0, "gated": 0, "gates": set(), "power": 0.0,
                                 "saving": 0.0, "duties": []})
    groups = defaultdict(list)
    missing = 0
    for instance, gate in flops.items():
        unit = units[instance.split(".")[0]]
        unit["flops"] += 1
        if gate is None:
            continue
        if gate not in gates:
            fail(f"{instance} is behind {gate}, which the netlist lacks")
        if instance not in power or instance not in changes:
            missing += 1
            continue
        unit["gated"] += 1
        unit["gates"].add(gate)
        groups[gate].append(instance)
    if missing:
        fail(f"{missing} gated flops have no power or activity in the earlier run")

    # Estimate each gate's saving
    # A group changes in at least the cycles in which one of its bits changed, so that share is
    # taken as the gate's duty. A closed gate saves its flops' clock pin energy and their share of
    # the tree's load, and the gate costs its latch and its own clock pin.
    pin_watts = SUPPLY_V ** 2 * CLOCK_HZ
    for gate, members in groups.items():
        unit = units[gate.split(".")[0]]
        duty = min(1.0, max(changes[m] for m in members))
        internal = sum(power[m][1] for m in members)
        unit["power"] += sum(power[m][1] + power[m][2] for m in members)

        # Skip the gates that the earlier run had already
        # A free clock pin has the rate of a clock port and a duty of one half.
        def free(pin):
            rate, high = changes[pin]
            return abs(high - 0.5) < 0.01 and any(abs(rate / changes[port][0] - 1.0) < 0.01
                                                  for port in ("clk_core", "clk_cfg"))
        if not all(free(f"{m}.CLK") for m in members):
            unit["duties"].append(duty)
            unit["already"] = True
            continue
        saved = (internal + len(members) * FLOP_CLOCK_PIN_F * pin_watts) * (1.0 - duty)
        cost = args.gate_power_uw * 1e-6 + GATE_CLOCK_PIN_F * pin_watts
        unit["saving"] += saved - cost
        unit["duties"].append(duty)

    # Print the table
    print()
    header = ("Unit", "Flops", "Gated", "Gates", "Bits a gate", "Duty median", "Flop power", "Saving")
    rows = []
    totals = [0, 0, 0, 0.0, 0.0]
    for name in sorted(units, key=lambda n: -units[n]["flops"]):
        unit = units[name]
        count = len(unit["gates"])
        duty = f"{100 * statistics.median(unit['duties']):.1f}%" if unit["duties"] else "-"
        bits = f"{unit['gated'] / count:.1f}" if count else "-"
        rows.append((name, str(unit["flops"]), str(unit["gated"]), str(count), bits, duty,
                     f"{1e3 * unit['power']:.2f} mW",
                     "gated before" if unit.get("already") else f"{1e3 * unit['saving']:.2f} mW"))
        for index, value in enumerate((unit["flops"], unit["gated"], count, unit["power"], unit["saving"])):
            totals[index] += value
    rows.append(("total", str(totals[0]), str(totals[1]), str(totals[2]), "", "",
                 f"{1e3 * totals[3]:.2f} mW", f"{1e3 * totals[4]:.2f} mW"))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)

    # Set the plan against the gated layout's run
    if args.measured:
        after, after_changes = read_power(args.measured)
        print()
        header = ("Unit", "Planned saving", "Measured saving", "Duty lower bound", "Enable high")
        rows = []
        planned_total = measured_total = 0.0
        for name in sorted(units, key=lambda n: -units[n]["flops"]):
            unit = units[name]
            if not unit["gates"] or unit.get("already"):
                continue
            members = [m for gate in unit["gates"] for m in groups[gate]]
            before_w = sum(power[m][1] + power[m][2] for m in members)
            missing_after = [m for m in members if m not in after]
            if missing_after:
                fail(f"{len(missing_after)} gated flops of {name} are missing in {args.measured}")
            gate_cells = [inst for inst, row in after.items()
                          if row[0].startswith("ICG") and inst.startswith(name + ".")]
            after_w = sum(after[m][1] + after[m][2] for m in members) + sum(after[g][1] + after[g][2] for g in gate_cells)
            enables = [after_changes[f"{g}.ENA"] for g in gate_cells if f"{g}.ENA" in after_changes]
            if not enables:
                fail(f"no enable activity for the gates of {name} in {args.measured}")
            measured = before_w - after_w
            planned_total += unit["saving"]
            measured_total += measured
            rows.append((name, f"{1e3 * unit['saving']:.2f} mW", f"{1e3 * measured:.2f} mW",
                         f"{100 * statistics.median(unit['duties']):.1f}%",
                         f"{100 * statistics.median(enables):.1f}%"))
        rows.append(("total", f"{1e3 * planned_total:.2f} mW", f"{1e3 * measured_total:.2f} mW", "", ""))
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        print("The measured saving counts the flops and their gates, copies included, and not the tree.")
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
        print(rule)
        for row in rows:
            print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
        print(rule)

    # Estimate the macros' gates
    # A macro draws its clock pin energy on every edge, so its gate saves that share of the cycles
    # in which ce_in was low.
    print()
    header = ("Macro", "Cell", "ce_in high", "1.2 internal", "Saving") + (("Measured internal",) if args.measured else ())
    rows = []
    total = 0.0
    for instance, (cell, internal, _switching) in sorted(power.items()):
        if not cell.startswith("fakeram"):
            continue
        duty = changes.get(f"{instance}.ce_in")
        if duty is None:
            fail(f"no activity of {instance}.ce_in")
        saving = internal * (1.0 - duty) - args.gate_power_uw * 1e-6 - GATE_CLOCK_PIN_F * pin_watts
        total += saving
        row = [instance, cell, f"{100 * duty:.1f}%", f"{1e3 * internal:.2f} mW", f"{1e3 * saving:.2f} mW"]
        if args.measured:
            if instance not in after:
                fail(f"no power of {instance} in {args.measured}")
            row.append(f"{1e3 * after[instance][1]:.2f} mW")
        rows.append(tuple(row))
    if len(rows) != 7:
        fail(f"{len(rows)} macros in the earlier run, expected 7")
    rows.append(("total", "", "", "", f"{1e3 * total:.2f} mW") + (("",) if args.measured else ()))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
