#!/usr/bin/env python3
"""Vt mix by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

SLVT_MAX = 28.0
RVT_MIN = 30.0

UNITS = {
    "ldl_fma": "lanes",
    "ldl_pivot": "pivot",
    "ldl_bank": "bank",
    "ldl_ctrl": "ctrl",
    "ldl_index": "index",
    "ldl_ingress": "ingress",
    "ldl_egress": "egress",
    "ldl_csr": "csr",
    "ldl_desc_pipe": "desc pipe",
    "ldl_sram_256x128": "wrappers",
    "ldl_sram_256x64": "wrappers",
    "ldl_sram_256x32": "wrappers",
    "ldl_clock_gate": "wrappers",
    "ldl_reset_sync": "wrappers",
}
LVT_UNITS = {"lanes", "pivot", "bank"}
ASIDE = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|sram_clock|port_clock|cfg_balance)|_clock_buffer$")
SPARE = re.compile(r"^spare_c\d+_")
REVISION = re.compile(r"\.u_rev_bit\.u_tie_(high|low)$")
ASIDE_KINDS = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")),
               ("SRAM macro", MACRO))
UNIT_TITLES = {
    "lanes": "FMA lanes", "pivot": "Pivot", "bank": "Bank interface", "ctrl": "Control", "index": "Index",
    "ingress": "Ingress", "egress": "Egress", "csr": "CSRs", "desc pipe": "Descriptor pipe",
    "wrappers": "SRAM wrappers", "top": "Top level", "clock tree": "Clock tree", "repair": "Timing repair",
    "spares": "Spare cells",
}


class CheckError(Exception):
    pass


def base_module(name):
    return re.sub(r"(\$\d+|__\w+)$", "", name)


def read_units(hier_path):
    """Map each instance of the top to its unit, from the hierarchical netlist."""
    prefixes = {}
    in_top = False
    with open(hier_path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.startswith("module ldl(")
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if match and base_module(match.group(1)) in UNITS:
                name = match.group(2).lstrip("\\")
                prefixes[name + "."] = UNITS[base_module(match.group(1))]
    if not prefixes:
        raise CheckError(f"{hier_path}: no unit instances found in module ldl")
    return sorted(prefixes.items(), key=lambda item: -len(item[0]))


def read_netlist(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells


def read_def(path):
    cells = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    return cells


def unit_of(name, prefixes, synthesized, split_flow=False):
    if SPARE.match(name):
        return "spares"
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    if synthesized is None or name in synthesized:
        return "top"
    if split_flow:
        return "clock tree" if CLOCK_TREE.match(name) else "repair"
    return "flow"


def tally(cells, prefixes, synthesized, split_flow=False):
    counts = defaultdict(Counter)
    unknown = []
    for name, master in cells:
        if ASIDE.match(master) or MACRO.match(master):
            continue
        match = CELL.match(master)
        if not match:
            unknown.append(master)
            continue
        counts[unit_of(name, prefixes, synthesized, split_flow)][VT_NAMES[match.group(1)]] += 1
    if unknown:
        raise CheckError(f"{len(unknown)} cells of unknown kind, such as {unknown[0]}")
    if not counts:
        raise CheckError("no cells found")
    return counts


def report(counts):
    order = ["lanes", "pivot", "bank", "ctrl", "index", "ingress", "egress", "csr", "desc pipe",
             "wrappers", "top", "flow", "spares"]
    print(f"{'unit':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7}   RVT%   LVT%  SLVT%")
    total = Counter()
    for unit in order + sorted(set(counts) - set(order)):
        if unit not in counts:
            continue
        row = counts[unit]
        total.update(row)
        cells = sum(row.values())
        print(f"{unit:<10} {cells:>7} {row['RVT']:>7} {row['LVT']:>7} {row['SLVT']:>7}"
              f" {100 * row['RVT'] / cells:6.1f} {100 * row['LVT'] / cells:6.1f} {100 * row['SLVT'] / cells:6.1f}")
    cells = sum(total.values())
    print(f"{'total':<10} {cells:>7} {total['RVT']:>7} {total['LVT']:>7} {total['SLVT']:>7}"
          f" {100 * total['RVT'] / cells:6.1f} {100 * total['LVT'] / cells:6.1f} {100 * total['SLVT'] / cells:6.1f}")
    return total, cells


def set_aside(cells):
    counts = Counter()
    for _, master in cells:
        for kind, pattern in ASIDE_KINDS:
            if pattern.match(master):
                counts[kind, master] += 1
                break
    return counts


def rst_table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{cell:>{width}}" if index in right else f"{cell:<{width}}"
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_report(path, source, run, counts, aside):
    order = ["lanes", "pivot", "bank", "index", "ctrl", "ingress", "egress", "csr", "desc pipe", "wrappers",
             "top", "clock tree", "repair", "spares"]
    total = Counter()
    rows = []
    for unit in order + sorted(set(counts) - set(order)):
        if unit not in counts:
            continue
        row = counts[unit]
        total.update(row)
        cells = sum(row.values())
        rows.append([UNIT_TITLES.get(unit, unit), f"{cells:,}"]
                    + [f"{row[vt]:,}" for vt in ("SLVT", "LVT", "RVT")]
                    + [f"{100 * row[vt] / cells:.1f}" for vt in ("SLVT", "LVT", "RVT")])
    cells = sum(total.values())
    shares = {vt: 100 * total[vt] / cells for vt in ("SLVT", "LVT", "RVT")}
    rows.append(["Total", f"{cells:,}"] + [f"{total[vt]:,}" for vt in ("SLVT", "LVT", "RVT")]
                + [f"{shares[vt]:.1f}" for vt in ("SLVT", "LVT", "RVT")])
    slvt_pass = shares["SLVT"] <= SLVT_MAX
    rvt_pass = shares["RVT"] >= RVT_MIN

    lines = [
        f".. Generated by scripts/vt_mix.py from {source} (commit {run}). Do not edit.",
        "",
        "Vt mix of ldl",
        "=============",
        "",
        f"The counts are taken from the final layout of commit {run}, the same run that",
        "gives the setup and hold figures they stand beside. Every standard cell is",
        "counted except fill, decap and taps, and the SRAM macros are left out too.",
        "A cell belongs to the unit whose instance its name starts with. Cells that the",
        "layout flow added at the top level are split into the clock tree and timing",
        "repair (buffers, hold buffers and restructured gates). The spare cells and",
        "their tie cells count as a unit of their own, and the revision cells of the",
        "ID register count with the CSRs.",
        "",
        f"The design {'meets' if slvt_pass and rvt_pass else 'misses'} the Vt limits:",
        "",
    ]
    lines += rst_table(("Class", "Limit", "Measured", "Result"), [
        ("SLVT", f"at most {SLVT_MAX:.0f}%", f"{shares['SLVT']:.1f}%", "PASS" if slvt_pass else "FAIL"),
        ("RVT", f"at least {RVT_MIN:.0f}%", f"{shares['RVT']:.1f}%", "PASS" if rvt_pass else "FAIL"),
    ], right=(2,))
    lines += ["", "By unit", "-------", ""]
    lines += rst_table(("Unit", "Cells", "SLVT", "LVT", "RVT", "SLVT %", "LVT %", "RVT %"), rows,
                       right=range(1, 8))

    # Units off the LVT list that hold faster cells
    outside = [(unit, row) for unit, row in counts.items()
               if unit not in LVT_UNITS and unit not in ("clock tree", "repair") and row["LVT"] + row["SLVT"]]
    if outside:
        lines += ["", "The Vt plan keeps these units at RVT, with SLVT only where repair needs it.",
                  "They hold these faster cells:", ""]
        for unit, row in sorted(outside, key=lambda item: order.index(item[0]) if item[0] in order else 99):
            lines.append(f"- {UNIT_TITLES.get(unit, unit)}: {row['LVT']:,} LVT and {row['SLVT']:,} SLVT")

    lines += ["", "Cells left out", "--------------", ""]
    kinds = [kind for kind, _ in ASIDE_KINDS]
    aside_rows = [(master, kind, f"{count:,}")
                  for (kind, master), count in sorted(aside.items(), key=lambda item: (kinds.index(item[0][0]), item[0][1]))]
    aside_rows.append(("Total", "", f"{sum(aside.values()):,}"))
    lines += rst_table(("Cell", "Kind", "Count"), aside_rows, right=(2,))
    lines.append("")
    with open(path, "w") as view:
        view.write("\n".join(lines))
    return slvt_pass and rvt_pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="flat synthesized netlist")
    source.add_argument("--def", dest="layout", help="placed or routed DEF")
    parser.add_argument("--hier", required=True, help="hierarchical synthesized netlist, for the units")
    parser.add_argument("--synth", help="flat synthesized netlist, to tell the cells that layout added")
    parser.add_argument("--write-units", help="write each unit instance's name prefix and unit to this file, and stop")
    parser.add_argument("--report", help="write the Vt mix of the --def layout as reStructuredText to this file; "
                        "the verdict goes into the file, and the exit status is 0 once it is written")
    parser.add_argument("--run", help="commit of the run that made the layout, named in the report")
    args = parser.parse_args()
    if not (args.netlist or args.layout or args.write_units):
        parser.error("give --netlist, --def or --write-units")
    if args.report and not (args.layout and args.synth and args.run):
        parser.error("--report needs --def, --synth and --run")

    try:
        print(f"vt_mix: reading units from {args.hier}")
        prefixes = read_units(args.hier)
        if args.write_units:
            with open(args.write_units, "w") as table:
                table.write(f"# generated by scripts/vt_mix.py from {args.hier}\n")
                for prefix, unit in prefixes:
                    table.write(f"{prefix}\t{'lvt' if unit in LVT_UNITS else 'rvt'}\t{unit}\n")
            print(f"vt_mix: wrote {len(prefixes)} unit prefixes to {args.write_units}")
            return 0
        path = args.netlist or args.layout
        print(f"vt_mix: counting cells in {path}")
        cells = read_netlist(path) if args.netlist else read_def(path)
        synthesized = None
        if args.layout and args.synth:
            synthesized = {name for name, _ in read_netlist(args.synth)}
        counts = tally(cells, prefixes, synthesized, split_flow=bool(args.report))
        if args.report:
            aside = set_aside(cells)
            if not aside:
                raise CheckError(f"{path}: no fill, decap, tap or macro cells")
    except (OSError, CheckError) as error:
        print(f"vt_mix: FAIL, cannot count: {error}")
        return 1

    spares = sum(1 for name, _ in cells if SPARE.match(name))
    revision = Counter(unit_of(name, prefixes, synthesized) for name, _ in cells if REVISION.search(name))
    if spares or revision:
        print(f"vt_mix: {spares} spare and spare tie cells count as the unit spares; "
              + (", ".join(f"{count} revision cells in {unit}" for unit, count in sorted(revision.items()))
                 or "no revision cells"))
    total, cells = report(counts)
    if args.report:
        met = write_report(args.report, path, args.run, counts, aside)
        print(f"vt_mix: wrote {args.report}, limits {'met' if met else 'missed'}")
    for unit, row in sorted(counts.items()):
        if unit not in LVT_UNITS and unit not in ("flow", "clock tree", "repair") and row["LVT"] + row["SLVT"]:
            print(f"vt_mix: note: {unit} holds {row['LVT']} LVT and {row['SLVT']} SLVT cells outside the plan")
    slvt = 100 * total["SLVT"] / cells
    rvt = 100 * total["RVT"] / cells
    failed = False
    if slvt > SLVT_MAX:
        print(f"vt_mix: FAIL, SLVT is {slvt:.1f}% of the cells, over {SLVT_MAX:.0f}%")
        failed = True
    if rvt < RVT_MIN:
        print(f"vt_mix: FAIL, RVT is {rvt:.1f}% of the cells, under {RVT_MIN:.0f}%")
        failed = True
    if not failed:
        print(f"vt_mix: PASS, SLVT {slvt:.1f}% (at most {SLVT_MAX:.0f}%), RVT {rvt:.1f}% (at least {RVT_MIN:.0f}%)")
    if args.report:
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
