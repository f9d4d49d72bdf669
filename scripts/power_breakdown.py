#!/usr/bin/env python3
"""Break down the sign-off power of the final layout by class of cell.

Reads the folder of a sign-off run (power/instances.tsv, the power of each leaf instance at the
typical corner with the simulated workload's activity, the switching power of a net booked on
its driving instance; and report.json, whose figures the classes must add up to), the final
DEF and the synthesized netlist. Each instance gets one class:

  clock tree                  buffers and inverters on the nets from clk_core and clk_cfg, walked
                              in the DEF through the clock gates (the clock-tree, SRAM clock and
                              balance buffers); the switching power of the clock nets is booked
                              on them
  clock gates                 ICG cells, split into the gates in front of an SRAM macro's clock
                              pin and those in front of registers; the switching power of the
                              gated clock nets is booked on them
  registers                   flops and latches
  combinational logic         the other cells of the synthesized netlist
  repair                      cells that layout added, by kind and hold buffers by path class,
                              as scripts/repair_cells.py classifies them
  tie cells                   tie cells that layout added
  spares                      the spare cells and their tie cells (spare_c*), flops among them
  macros                      the SRAM macros' part of the instance table, and apart from it the
                              power that the sign-off adds to each copy from power.macro_mw of
                              the sign-off limits, which the table does not hold; both are also
                              given for each macro instance, with the clock gate in front of it
  fill and tap                left out; they must carry no power

The figures must close, each within 0.01 mW: the table's internal, switching and leakage sums
against the report's; power_mw against the sum of the classes with the macros' added part taken
from the limits; macro_power_mw against the macros' table part plus that added part, summed by
instance; and the sign-off's own clock, sequential and combinational groups against the same
instances summed here. Every buffer or inverter behind a clock gate must be in the clock tree.
--plant adds 1 mW to one instance in memory and passes only if the closing check fails.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import repair_cells  # noqa: E402

TOLERANCE_MW = 0.01
PLANT_W = 1e-3
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLOCK_PORTS = ("clk_core", "clk_cfg")
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATES = re.compile(r"^ICG")
CLOCK_FOLLOW = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
DEFAULT_LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "ldl.limits.toml"

# Rows of the breakdown: key, label, and the key of the row it is a part of
ROWS = [
    ("clock", "Clock tree", None),
    ("gates", "Clock gates", None),
    ("gates/SRAM", "Clock gates: SRAM macros", "gates"),
    ("gates/registers", "Clock gates: registers", "gates"),
    ("registers", "Registers", None),
    ("logic", "Combinational logic", None),
    ("repair", "Repair cells", None),
    ("setup rebuffering", "Repair: setup rebuffering", "repair"),
    ("hold buffer", "Repair: hold buffers", "repair"),
    ("hold/scan shift", "Hold buffers: scan shift", "hold buffer"),
    ("hold/SRAM input", "Hold buffers: SRAM input", "hold buffer"),
    ("hold/port", "Hold buffers: port", "hold buffer"),
    ("hold/functional", "Hold buffers: functional", "hold buffer"),
    ("port buffer", "Repair: port buffers", "repair"),
    ("slew and load repair", "Repair: slew and load", "repair"),
    ("logic rebuilt by setup repair", "Repair: rebuilt logic", "repair"),
    ("tie cell", "Tie cells added by layout", None),
    ("spares", "Spare cells and their ties", None),
    ("other", "Added cells of no known kind", None),
    ("macro", "Macros, instance table", None),
    ("macro spec", "Macros, specification (power.macro_mw)", None),
    ("fill", "Fill and tap", None),
]
PARTS = {"hold buffer", "setup rebuffering", "port buffer", "slew and load repair", "logic rebuilt by setup repair"}


class InputError(Exception):
    """An input is missing or cannot be read."""


class NotClosed(Exception):
    """The figures do not close."""


class Misplaced(Exception):
    """A cell is in the wrong class."""


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} has no figures ({error})")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float)) or isinstance(figures.get(key), bool)]
    if missing:
        raise InputError(f"{path} has no number for {', '.join(missing)}")
    return {key: float(figures[key]) for key in FIGURES}


def read_table(path):
    """{instance: (cell, [internal, switching, leakage, total] in W)}"""
    table = {}
    try:
        handle = path.open()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number} not parsed: {line.strip()[:100]}")
            # Rounding of the printed figures leaves some 1e-10 W between the total and its parts
            if abs(watts[3] - sum(watts[:3])) > 1e-9 + 1e-6 * abs(watts[3]):
                raise InputError(f"{path} line {number}: total_w is not the sum of the parts: {line.strip()[:100]}")
            if fields[0] in table:
                raise InputError(f"{path} line {number}: instance {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], watts)
    if not table:
        raise InputError(f"{path} has no instances")
    return table


def read_macro_mw(path):
    try:
        limits = tomllib.loads(path.read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} not parsed: {error}")
    given = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(given, dict) or not all(isinstance(value, (int, float)) for value in given.values()):
        raise InputError(f"{path}: power.macro_mw is not a table of numbers")
    return given


def pin_maps(nets):
    """Nets driven by each instance, and the instance pins on each net that are loads."""
    drives = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                drives[inst].append(net)
            else:
                loads[net].append((inst, pin))
    return drives, loads


def clock_walk(cells, nets, drives, loads):
    """Cells reached from the clock ports through buffers, inverters and clock gates; loads that end the walk elsewhere."""
    stack = [net for net, pins in nets.items() if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in pins)]
    if len(stack) != len(CLOCK_PORTS):
        raise InputError(f"the DEF has {len(stack)} nets on the clock ports {', '.join(CLOCK_PORTS)}")
    reached = set()
    odd = set()
    while stack:
        for inst, pin in loads[stack.pop()]:
            master = cells.get(inst, "")
            if CLOCK_FOLLOW.match(master) and not (CLOCK_GATES.match(master) and pin != "CLK"):
                if inst not in reached:
                    reached.add(inst)
                    stack.extend(drives[inst])
            elif not ((REGISTERS.match(master) and pin == "CLK") or master.startswith(repair_cells.MACROS)):
                odd.add(f"{inst} ({master}) pin {pin}")
    return reached, sorted(odd)


def behind_gates(cells, drives, loads):
    """{gate: (buffers and inverters behind it, loads where its tree ends)}, walked apart from clock_walk."""
    found = {}
    for gate, master in cells.items():
        if not CLOCK_GATES.match(master):
            continue
        buffers = set()
        ends = set()
        stack = list(drives[gate])
        while stack:
            for inst, _ in loads[stack.pop()]:
                load = cells.get(inst, "")
                if CLOCK_FOLLOW.match(load) and not CLOCK_GATES.match(load):
                    if inst not in buffers:
                        buffers.add(inst)
                        stack.extend(drives[inst])
                else:
                    ends.add(inst)
        found[gate] = (buffers, ends)
    return found


def breakdown(args, plant):
    signoff = Path(args.signoff)
    figures = read_figures(signoff / "report.json")
    table = read_table(signoff / "power" / "instances.tsv")
    macro_mw = read_macro_mw(Path(args.limits))
    for path in (args.layout, args.synth):
        if not Path(path).is_file():
            raise InputError(f"no file {path}")
    try:
        synth = repair_cells.read_synth(args.synth)
        cells, nets = repair_cells.read_def(args.layout)
    except (OSError, RuntimeError, ValueError) as error:
        raise InputError(str(error))

    def left_out(inst, master):
        return bool(repair_cells.LEFT_OUT.match(inst) or repair_cells.SKIP_MASTERS.match(master))

    not_in_def = sorted(set(table) - set(cells))
    if not_in_def:
        raise InputError(f"{len(not_in_def)} instances of instances.tsv are not in the DEF, such as {', '.join(not_in_def[:3])}")
    not_in_table = sorted(inst for inst in set(cells) - set(table) if not left_out(inst, cells[inst]))
    if not_in_table:
        raise InputError(f"{len(not_in_table)} instances of the DEF are not in instances.tsv, such as {', '.join(not_in_table[:3])}")
    other_cell = sorted(inst for inst, (cell, _) in table.items() if cells[inst] != cell)
    if other_cell:
        raise InputError(f"{len(other_cell)} instances have another cell in the DEF than in instances.tsv, such as "
                         + ", ".join(f"{inst} ({table[inst][0]} against {cells[inst]})" for inst in other_cell[:3]))

    planted = None
    if plant is not None:
        planted = plant or next(inst for inst in sorted(table) if not left_out(inst, table[inst][0])
                                and not table[inst][0].startswith(repair_cells.MACROS))
        if planted not in table:
            raise InputError(f"planted instance {planted} is not in instances.tsv")
        cell, watts = table[planted]
        table[planted] = (cell, [watts[0] + PLANT_W, watts[1], watts[2], watts[3] + PLANT_W])

    repair = repair_cells.classify(synth, cells, nets)
    drives, loads = pin_maps(nets)
    walked, odd = clock_walk(cells, nets, drives, loads)
    named = {inst for inst, kind in repair["kind"].items() if kind == "clock tree"}

    # Split the clock gates by what their tree ends on
    fanout = behind_gates(cells, drives, loads)
    gate_of = {}
    for gate, (_, ends) in fanout.items():
        for inst in ends:
            if cells.get(inst, "").startswith(repair_cells.MACROS):
                gate_of[inst] = gate
    sram_gates = set(gate_of.values())

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    classed = {}
    group = {}  # the sign-off's own group of each instance: clock, sequential, combinational, macro
    for inst, (cell, watts) in table.items():
        if left_out(inst, cell):
            key = "fill"
        elif cell.startswith(repair_cells.MACROS):
            key = "macro"
        elif repair_cells.SPARE.match(inst):
            key = "spares"
        elif CLOCK_GATES.match(cell):
            key = "gates"
        elif REGISTERS.match(cell):
            key = "registers"
        elif inst in walked or inst in named:
            key = "clock"
        elif inst in synth:
            key = "logic"
        else:
            key = repair["kind"].get(inst, "other")
            if key == "clock tree":
                key = "clock"
        classed[inst] = key
        group[inst] = ("macro" if key == "macro" else "clock" if inst in walked else
                       "sequential" if key in ("registers", "gates") or REGISTERS.match(cell) else "combinational")
        keys = [key]
        if key in PARTS:
            keys.append("repair")
        if key == "hold buffer":
            keys.append(f"hold/{repair['hold'][inst]}")
        if key == "gates":
            keys.append("gates/SRAM" if inst in sram_gates else "gates/registers")
        for row in keys:
            rows[row][0] += 1
            for index in range(4):
                rows[row][index + 1] += watts[index] * 1e3
    if rows["fill"][4] != 0 or any(rows["fill"][index] for index in (1, 2, 3)):
        raise NotClosed(f"fill and tap cells carry {rows['fill'][4]:.6f} mW")

    # Check that the tree behind each gate stays in the clock tree
    behind = set().union(*(buffers for buffers, _ in fanout.values()))
    astray = sorted(inst for inst in behind if classed.get(inst) != "clock" or inst not in walked)
    if astray:
        raise Misplaced(f"{len(astray)} of the {len(behind)} buffers and inverters behind clock gates are not counted "
                        "as clock tree, such as " + ", ".join(
                            f"{inst} (class {classed.get(inst, 'none')}, "
                            f"{'on' if inst in walked else 'off'} the walk from the clock ports)" for inst in astray[:3]))

    # Give each macro its table part, its specification part and its gate
    macros = []
    for inst in sorted(inst for inst, (cell, _) in table.items() if cell.startswith(repair_cells.MACROS)):
        cell, watts = table[inst]
        gate = gate_of.get(inst)
        macros.append({"instance": inst, "cell": cell, "mw": [value * 1e3 for value in watts],
                       "spec": macro_mw.get(cell, 0.0), "gate": gate,
                       "gate_mw": table[gate][1][3] * 1e3 if gate in table else None})
    copies = defaultdict(int)
    for macro in macros:
        copies[macro["cell"]] += 1
    added = sum(macro["spec"] for macro in macros)
    rows["macro spec"] = [len(macros), None, None, None, added]

    top = [key for key, _, part_of in ROWS if part_of is None]
    total = [sum(rows[key][index] or 0.0 for key in top) for index in range(5)]
    table_mw = [sum(watts[index] for _, watts in table.values()) * 1e3 for index in range(4)]

    checks = [
        ("internal_power_mw", figures["internal_power_mw"], table_mw[0], "the table's internal power"),
        ("switching_power_mw", figures["switching_power_mw"], table_mw[1], "the table's switching power"),
        ("leakage_power_mw", figures["leakage_power_mw"], table_mw[2], "the table's leakage power"),
        ("macro_power_mw", figures["macro_power_mw"], sum(macro["mw"][3] + macro["spec"] for macro in macros),
         "each macro's table part + specification"),
        ("power_mw", figures["power_mw"], total[4], "the sum of the classes"),
    ]
    for name in ("clock", "sequential", "combinational"):
        checks.append((f"{name}_power_mw", figures[f"{name}_power_mw"],
                       sum(table[inst][1][3] for inst, found in group.items() if found == name) * 1e3,
                       f"the sign-off's {name} group summed here"))
    failed = [f"{name} {figure:.4f} mW against {ours:.4f} mW from {what}, off by {ours - figure:+.4f} mW"
              for name, figure, ours, what in checks if abs(ours - figure) > TOLERANCE_MW]

    notes = []
    if repair["unknown"]:
        notes.append(f"{len(repair['unknown'])} added cells of no known kind, such as {', '.join(repair['unknown'][:3])}")
    if odd:
        notes.append(f"{len(odd)} loads of the clock nets are neither followed nor a register's clock or a macro, such as {', '.join(odd[:3])}")
    if named - walked:
        notes.append(f"{len(named - walked)} cells named as clock tree are not on the clock nets, such as {', '.join(sorted(named - walked)[:3])}")
    unnamed = sorted(inst for inst in walked - named if not CLOCK_GATES.match(cells[inst]))
    if unnamed:
        notes.append(f"{len(unnamed)} buffers or inverters on the clock nets are not named as clock tree, such as {', '.join(unnamed[:3])}")
    mixed = sorted(gate for gate in sram_gates
                   if any(not cells.get(inst, "").startswith(repair_cells.MACROS) for inst in fanout[gate][1]))
    if mixed:
        notes.append(f"{len(mixed)} clock gates in front of a macro clock other loads as well, such as {', '.join(mixed[:3])}")
    idle = sorted(gate for gate, (_, ends) in fanout.items() if not ends)
    if idle:
        notes.append(f"{len(idle)} clock gates clock nothing, such as {', '.join(idle[:3])}")
    spec = "; ".join(f"{count} x {master} at {macro_mw[master]:g} mW" for master, count in sorted(copies.items())
                     if master in macro_mw)
    unlisted = sorted(master for master in copies if master not in macro_mw)
    if unlisted:
        notes.append(f"macros with no power.macro_mw in {args.limits}: {', '.join(unlisted)}")
    return {"figures": figures, "rows": rows, "total": total, "table_mw": table_mw, "added": added, "spec": spec,
            "checks": checks, "failed": failed, "notes": notes, "planted": planted, "macros": macros,
            "behind": len(behind)}


def render(args, found):
    figures, rows, total = found["figures"], found["rows"], found["total"]
    power = figures["power_mw"]

    def number(value, digits=3):
        return "-" if value is None else f"{value:,.{digits}f}"

    header = ("Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %")
    body = []
    for key, label, part_of in ROWS:
        count, internal, switching, leakage, watts = rows[key]
        if count == 0 and (part_of and part_of != "gates" or key == "other"):
            continue
        body.append((label, f"{count:,}", number(internal), number(switching), number(leakage), number(watts),
                     number(100 * watts / power, 1)))
    # The specification's macro part names the same copies as the table's
    cells = sum(rows[key][0] for key, _, part_of in ROWS if part_of is None and key != "macro spec")
    body.append(("Total", f"{cells:,}",
                 number(total[1]), number(total[2]), number(total[3]), number(total[4]), number(100 * total[4] / power, 1)))
    body.append(("Leakage, all classes", "", "", "", number(total[3]), number(total[3]), number(100 * total[3] / power, 1)))

    relation = (f"power_mw {power:.3f} = instance table {found['table_mw'][3]:.3f} + the macros' specification "
                f"{found['added']:.3f} ({found['spec']}); macro_power_mw {figures['macro_power_mw']:.3f} = "
                f"{rows['macro'][4]:.3f} from the table + {found['added']:.3f}.")
    explain = [
        "Rows named Repair: are parts of Repair cells, rows named Hold buffers: parts of its hold buffers, "
        "and rows named Clock gates: parts of Clock gates; the total adds up the other rows.",
        f"The clock tree is the {rows['clock'][0]:,} buffers walked on the nets from "
        f"{' and '.join(CLOCK_PORTS)} and through the clock gates; the switching power of the clock nets is booked "
        f"on them. {found['behind']:,} of them are behind a clock gate.",
        f"Clock gates hold {rows['gates'][0]:,} ICG cells, {rows['gates/SRAM'][0]:,} of them in front of an SRAM "
        "macro's clock pin. The switching power of each gated clock net is booked on its gate, "
        "and the sign-off counts the gates in clock_power_mw.",
        "The macros' specification part has no split into internal, switching and leakage: "
        "the total's columns other than Total mW are the instance table's.",
    ]
    macro_header = ("Macro", "Cell", "Internal mW", "Switching mW", "Leakage mW", "Table mW", "Specification mW",
                    "Total mW", "Clock gate", "Gate uW")
    macro_body = [(macro["instance"], macro["cell"], *(number(value) for value in macro["mw"]), number(macro["spec"]),
                   number(macro["mw"][3] + macro["spec"]), macro["gate"] or "-",
                   number(None if macro["gate_mw"] is None else macro["gate_mw"] * 1e3, 2))
                  for macro in found["macros"]]
    sums = [sum(macro["mw"][index] for macro in found["macros"]) for index in range(4)]
    gated = [macro["gate_mw"] for macro in found["macros"] if macro["gate_mw"] is not None]
    macro_body.append(("Total", "", *(number(value) for value in sums), number(found["added"]),
                       number(sums[3] + found["added"]), "", number(sum(gated) * 1e3 if gated else None, 2)))
    check_rows = [(name, number(figure, 4), number(ours, 4), f"{round(ours - figure, 4) + 0.0:+.4f}", what,
                   "PASS" if abs(ours - figure) <= TOLERANCE_MW else "FAIL")
                  for name, figure, ours, what in found["checks"]]
    check_header = ("Figure", "report.json mW", "Here mW", "Off mW", "Here from", "Result")
    return header, body, relation, explain, check_header, check_rows, macro_header, macro_body


def rst_table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{cell:>{width}}" if index in right else f"{cell:<{width}}"
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run, such as build/signoff/ldl")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the layout that was signed off")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--limits", default=str(DEFAULT_LIMITS), help="sign-off limits with power.macro_mw")
    parser.add_argument("--report", help="write the breakdown as reStructuredText to this file")
    parser.add_argument("--plant", nargs="?", const="", metavar="INSTANCE",
                        help="add 1 mW to one instance in memory and pass only if the closing check fails")
    args = parser.parse_args()

    try:
        found = breakdown(args, args.plant)
        if found["failed"]:
            raise NotClosed("; ".join(found["failed"]))
    except (InputError, Misplaced) as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1
    except NotClosed as error:
        if args.plant is not None:
            print(f"power_breakdown: planted 1 mW on {found['planted'] if 'found' in locals() else 'one instance'} "
                  f"is caught: {error}")
            return 0
        print(f"power_breakdown: FAIL, the figures do not close: {error}")
        return 1
    if args.plant is not None:
        print(f"power_breakdown: FAIL, planted 1 mW on {found['planted']} is not caught: the figures still close")
        return 1

    header, body, relation, explain, check_header, check_rows, macro_header, macro_body = render(args, found)
    right = tuple(range(1, len(header)))
    macro_right = (2, 3, 4, 5, 6, 7, 9)
    lines = [f"power_breakdown: {args.signoff} with {args.layout} and {args.synth}", "", relation, ""]
    lines += rst_table(header, body, right)
    lines += [""] + rst_table(macro_header, macro_body, macro_right)
    lines += [""] + rst_table(check_header, check_rows, (1, 2, 3))
    lines += [""] + explain + [f"Note: {note}" for note in found["notes"]]
    lines += ["", f"power_breakdown: PASS, the classes close: {found['total'][4]:.4f} mW against power_mw "
                  f"{found['figures']['power_mw']:.4f} mW"]
    print("\n".join(lines))

    if args.report:
        title = "Power breakdown of ldl"
        text = [f".. Generated by scripts/power_breakdown.py. Do not edit.", "", title, "=" * len(title), "",
                f"From the sign-off folder {args.signoff} and the DEF {args.layout} (synthesized netlist {args.synth}),",
                "at the typical corner with the simulated workload's activity.", "", relation, ""]
        text += rst_table(header, body, right)
        text += ["", "Macros by instance, with the clock gate in front of each clock pin:", ""]
        text += rst_table(macro_header, macro_body, macro_right)
        text += ["", ] + [f"- {line}" for line in explain + [f"Note: {note}" for note in found["notes"]]]
        text += ["", "Closing checks, each within 0.01 mW:", ""] + rst_table(check_header, check_rows, (1, 2, 3))
        try:
            Path(args.report).write_text("\n".join(text) + "\n")
        except OSError as error:
            print(f"power_breakdown: FAIL, cannot write {args.report}: {error.strerror}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
