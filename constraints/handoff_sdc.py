#!/usr/bin/env python3
"""Hand-off constraints of one mode."""

import argparse
import re
import sys
import textwrap
import tomllib
from pathlib import Path

HEADER = ("Written by constraints/handoff_sdc.py from {sources}, the mode's sign-off constraints, "
          "after the clock tree. The port budgets there count from the clock arrival at the register "
          "nearest the mean arrival. Here that arrival is resolved into the figures below, measured on "
          "the final layout with its extracted wires at each corner. As with a reference pin, the late "
          "arrival serves -max and the early one -min, added to an input delay and taken off an output "
          "delay. "
          "Set handoff_corner to {corners} before reading this file.")

DRAFT_HEADER = ("Written by constraints/handoff_sdc.py from {sources}, with every clock arrival at 0, "
                "to measure the arrivals on the final layout.")

PROPAGATE = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(.*?)\n\}\n", re.M | re.S)
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", re.M)
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+)", re.M)
DRIVER = re.compile(r"^(set_driving_cell .*)\[all_inputs\]$", re.M)


def mode_sources(config, mode):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for entry in settings.get("mode", []):
        if entry["name"] == mode:
            return entry["sdc"]
    raise SystemExit(f"handoff_sdc: no mode {mode} in {config}")


def read_arrivals(paths):
    """{corner: {clock: (late, early, reference pin)}} from the files that the layout sessions write."""
    table = {}
    for path in paths:
        corner = None
        clocks = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif len(words) == 4:
                clock, pin, late, early = words
                clocks[clock] = (float(late), float(early), pin)
        if corner is None or not clocks:
            raise SystemExit(f"handoff_sdc: {path} names no corner or no clock")
        table[corner] = clocks
    return table


def arrival_block(names, table):
    lines = ["# Arrival of each clock at the register nearest its mean, late and early, in ps"]
    for corner, clocks in table.items():
        lines.append(f"# {corner}: " + ", ".join(f"{pin} ({clock})" for clock, (late, early, pin) in clocks.items()))
    lines.append("set clock_arrival {")
    for corner, clocks in table.items():
        entries = " ".join(f"{clock} {{late {late:.1f} early {early:.1f}}}"
                           for clock, (late, early, pin) in clocks.items())
        lines.append(f"    {corner} {{{entries}}}")
    lines.append("}")
    lines.append("if {![info exists ::handoff_corner] || ![dict exists $clock_arrival $::handoff_corner]} {")
    lines.append('    error "set handoff_corner to one of [dict keys $clock_arrival] before reading these constraints"')
    lines.append("}")
    for name, clock in names.items():
        lines.append(f"set {name}_late [dict get $clock_arrival $::handoff_corner {clock} late]")
        lines.append(f"set {name}_early [dict get $clock_arrival $::handoff_corner {clock} early]")
    return "\n".join(lines) + "\n"


def convert(text, table):
    names = dict(ARRIVAL.findall(text))
    if not names:
        raise SystemExit("handoff_sdc: the constraints take no at_mean_arrival")

    # Clocks are propagated from the start
    text = text.replace("# Propagate clocks once the tree is built\n", "# Propagate clocks through the built tree\n")
    text = PROPAGATE.sub(r"\1\n", text)
    text = re.sub(r"^    (set_propagated_clock)", r"\1", text, flags=re.M)

    # Keep the driving cell off the clock ports
    note = ("# The clock ports have no driving cell, which would otherwise enter every arc of the\n"
            "# block's timing models.\n")
    text, count = DRIVER.subn(lambda match: note + match.group(1) + "[all_inputs -no_clocks]", text)
    if count != 1:
        raise SystemExit(f"handoff_sdc: expected one set_driving_cell on all inputs, found {count}")

    # Replace the sign-off arrival procedures by the measured arrivals
    text = re.sub(r"^source /opt/signoff/sdc\.tcl\n", "", text, flags=re.M)
    first = ARRIVAL.search(text)
    text = ARRIVAL.sub("", text)
    block = arrival_block(names, table) if table else ""
    text = text[:first.start()] + block + text[first.start():]

    def delay(match):
        direction, name, side, value = match.groups()
        if name not in names:
            raise SystemExit(f"handoff_sdc: ${name} is no clock arrival")
        command = f"set_{direction}_delay -clock {names[name]} -{side}"
        if not table:
            return f"{command} {value}"
        sign = "+" if direction == "input" else "-"
        return f"{command} [expr {{{value} {sign} ${name}_{'late' if side == 'max' else 'early'}}}]"

    text = DELAY.sub(delay, text)

    # Leave nothing of the sign-off procedures
    for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "clock_tree_built", "{*}$"):
        if word in text:
            raise SystemExit(f"handoff_sdc: '{word}' is left in the hand-off constraints")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="mode of the sign-off configuration")
    parser.add_argument("--config", default="signoff/ldl.toml")
    parser.add_argument("--arrivals", nargs="*", default=[],
                        help="arrival files of the corners; none writes the draft")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = mode_sources(args.config, args.mode)
    texts = [Path(source).read_text() for source in sources]
    title = texts[0].splitlines()[0].lstrip("# ").strip()
    body = texts[0].split("\n", 1)[1]
    for source, text in zip(sources[1:], texts[1:]):
        body += "\n" + text.split("\n", 1)[1].lstrip("\n").replace("this file", Path(source).name)

    table = read_arrivals(args.arrivals)
    named = " and ".join(sources)
    if table:
        note = HEADER.format(sources=named, corners=" or ".join(table))
        title += ", hand-off constraints"
    else:
        note = DRAFT_HEADER.format(sources=named)
        title += ", draft of the hand-off constraints"
    header = f"# {title}\n#\n" + textwrap.fill(note, width=96, initial_indent="# ", subsequent_indent="# ") + "\n"
    text = header + convert(body, table)

    # Rewrite the file only when it changes, so that make keeps what was built from it
    out = Path(args.out)
    state = f"arrivals of {', '.join(table)}" if table else "draft"
    if out.exists() and out.read_text() == text:
        print(f"handoff_sdc: {out} unchanged, mode {args.mode}, {state}")
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"handoff_sdc: {out}, mode {args.mode}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
