#!/usr/bin/env python3
"""Break down the cells that layout repair added to the synthesized netlist, from the final DEF.

Cells of the final DEF that the synthesized netlist does not hold are grouped by the prefix of
their name (hold buffers, setup rebuffering, port buffers, slew and load repair, clock tree,
logic rebuilt by repair), with fill and taps left out. Each hold buffer gets a path class from
the netlist's structure, by following its output through buffers to the first other pin:

  scan shift  the pin is a scan flop's SI or SE
  SRAM input  the pin is a macro's
  port        an output port, or the buffer's input traces back through buffers to an input port
  functional  any other pin

The classes follow the wiring, not a timing report: a buffer that serves several paths is
counted once, by the first load found. Synthesized cells whose cell differs in the DEF count as
resized (a size or a threshold voltage); a flop swapped for its
scan flop of the same drive is counted apart. The unit is the first name part of the added cell's
first load, found the same way, or "top" (ports and top-level cells). Spare cells and their tie
cells (spare_c*) are a kind of their own and belong to no unit.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = [
    ("hold", "hold buffer"),
    ("rebuffer", "setup rebuffering"),
    ("split", "setup rebuffering"),
    ("remap", "logic rebuilt by setup repair"),
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("port_buffer", "port buffer"),
    ("load_slew", "slew and load repair"),
    ("max_cap", "slew and load repair"),
    ("max_length", "slew and load repair"),
    ("wire", "slew and load repair"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("sram_clock", "clock tree"),
    ("port_clock", "clock tree"),
    ("cfg_balance", "clock tree"),
    ("delaybuf", "clock tree"),
]
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|PHY_|TAP_|fill)", re.I)
MACROS = ("fakeram",)
SPARE = re.compile(r"^spare_c\d+_")
SKIP_MASTERS = re.compile(r"^(FILLER|TAPCELL)")


def plain(name):
    return name.replace("\\", "")


def read_synth(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[plain(match.group(2))] = match.group(1)
    if not masters:
        raise RuntimeError(f"no cells in {path}")
    return masters


def read_def(path):
    cells = {}
    nets = {}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*(COMPONENTS|NETS) \d+", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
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
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    raise RuntimeError(f"unparsed component: {text[:100]}")
                cells[plain(match.group(1))] = match.group(2)
            else:
                match = re.match(r"- (\S+)", text)
                head = text.split(" + ")[0]
                nets[plain(match.group(1))] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not cells or not nets:
        raise RuntimeError(f"{path} has no components or nets")
    return cells, nets


def kind_of(name, master=""):
    if SPARE.match(name):
        return "spare cell"
    if name.endswith("_clock_buffer"):
        return "clock tree"
    if master.startswith("ICG") and re.search(r"_split\d+$", name):
        return "clock gate copy"
    if master.startswith("TIE"):
        return "tie cell"
    for prefix, kind in KINDS:
        if re.match(rf"^{prefix}\d*(_\d+)?$", name) or re.match(rf"^{prefix}[_\d]", name):
            return kind
    return None


def classify(synth, cells, nets):
    """Classify the cells of the final DEF against the synthesized netlist.

    Returns a dict with kind (added cell: its kind, "other" if none is known), hold (hold buffer:
    its path class), and the counts that the report prints: added, by_unit, hold_class,
    hold_unit, unknown, resized, swapped, missing.
    """
    # Pins of each cell: output net and input nets, from the DEF nets
    drives = defaultdict(list)
    driven_by = {}
    loads = defaultdict(list)
    outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in outputs:
                drives[inst].append(net)
                driven_by[net] = inst
            else:
                loads[net].append((inst, pin))
    port_nets = {net for net, pins in nets.items() if any(inst == "PIN" for inst, _ in pins)}

    def is_buffer(inst):
        return inst in cells and re.match(r"^(BUF|HB)", cells[inst]) is not None

    def first_load(inst, depth=0):
        for net in drives.get(inst, []):
            if net in port_nets and not loads[net]:
                return "PORT", "PORT"
            for load, pin in loads[net]:
                if is_buffer(load) and depth < 20 and kind_of(load):
                    found = first_load(load, depth + 1)
                    if found:
                        return found
                return load, pin
            if net in port_nets:
                return "PORT", "PORT"
        return None

    # Input net of each cell, for tracing back
    input_net = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            input_net.setdefault(inst, net)

    def traces_to_port(inst, depth=0):
        net = input_net.get(inst)
        if net is None:
            return False
        if net in port_nets and net not in driven_by:
            return True
        driver = driven_by.get(net)
        if driver and is_buffer(driver) and kind_of(driver) and depth < 20:
            return traces_to_port(driver, depth + 1)
        return False

    kinds = {}
    holds = {}
    added = Counter()
    by_unit = defaultdict(Counter)
    hold_class = Counter()
    hold_unit = defaultdict(Counter)
    unknown = []
    for inst, master in cells.items():
        if inst in synth or LEFT_OUT.match(inst) or SKIP_MASTERS.match(master):
            continue
        if master.startswith(MACROS):
            continue
        kind = kind_of(inst, master)
        if kind is None:
            unknown.append(f"{inst} ({master})")
            kind = "other"
        kinds[inst] = kind
        added[kind] += 1
        if kind == "hold buffer":
            found = first_load(inst)
            if found is None:
                cls, unit = "functional", "top"
            else:
                load, pin = found
                if load == "PORT":
                    cls, unit = "port", "top"
                elif cells.get(load, "").startswith(MACROS):
                    cls, unit = "SRAM input", load.split(".")[0]
                elif pin in ("SI", "SE"):
                    cls, unit = "scan shift", load.split(".")[0] if "." in load else "top"
                else:
                    cls = "port" if traces_to_port(inst) else "functional"
                    unit = load.split(".")[0] if "." in load else "top"
            holds[inst] = cls
            hold_class[cls] += 1
            hold_unit[unit][cls] += 1
        elif kind != "spare cell":
            found = first_load(inst)
            load = found[0] if found else inst
            by_unit[load.split(".")[0] if "." in load else "top"][kind] += 1
    resized = Counter()
    swapped = 0
    for inst, master in synth.items():
        if inst in cells and cells[inst] != master:
            if master.startswith("DFFHQN") and cells[inst].startswith("SDFH"):
                swapped += 1
                if master[len("DFFHQN"):] == cells[inst][len("SDFH"):]:
                    continue
            resized[inst.split(".")[0] if "." in inst else "top"] += 1
    missing = sum(1 for inst in synth if inst not in cells)
    return {"kind": kinds, "hold": holds, "added": added, "by_unit": by_unit, "hold_class": hold_class,
            "hold_unit": hold_unit, "unknown": unknown, "resized": resized, "swapped": swapped, "missing": missing}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--report", help="write the tables to this file as well")
    args = parser.parse_args()

    try:
        synth = read_synth(args.synth)
        cells, nets = read_def(args.layout)
        found = classify(synth, cells, nets)
        added, by_unit, hold_class, hold_unit = found["added"], found["by_unit"], found["hold_class"], found["hold_unit"]
        unknown, resized, swapped, missing = found["unknown"], found["resized"], found["swapped"], found["missing"]
    except (OSError, RuntimeError, ValueError) as error:
        print(f"repair_cells: FAIL, cannot read: {error}")
        return 1

    lines = [f"repair_cells: {args.layout} against {args.synth}", ""]
    lines.append(f"Cells added in layout: {sum(added.values()):,}, of them {added['spare cell']:,} spare cells and their ties")
    for kind, count in added.most_common():
        lines.append(f"  {kind:<32}{count:>7,}")
    lines.append(f"Synthesized cells resized (size or Vt): {sum(resized.values()):,}; removed: {missing:,}; "
                 f"flops swapped for scan flops: {swapped:,} (a size change among them counts as resized)")
    lines.append("")
    lines.append("Hold buffers by path class (from the wiring)")
    for cls in ("scan shift", "SRAM input", "port", "functional"):
        lines.append(f"  {cls:<32}{hold_class[cls]:>7,}")
    lines.append("")
    classes = ("scan shift", "SRAM input", "port", "functional")
    lines.append(f"  {'unit':<14}" + "".join(f"{cls:>12}" for cls in classes) + f"{'other added':>13}{'resized':>9}")
    for unit in sorted(set(hold_unit) | set(by_unit) | set(resized)):
        lines.append(f"  {unit:<14}" + "".join(f"{hold_unit[unit][cls]:>12,}" for cls in classes)
                     + f"{sum(by_unit[unit].values()):>13,}{resized[unit]:>9,}")
    if unknown:
        lines.append("")
        lines.append(f"Added cells of no known kind: {len(unknown)}, such as {', '.join(unknown[:5])}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
