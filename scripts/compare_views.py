#!/usr/bin/env python3
"""Compare a timing model of the block with the block's own timing at one corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 3.0
PLANTED_PS = 5.0
PORTS = {
    "s_axis": ["s_axis_tvalid", "s_axis_tdata[63]", "s_axis_tready"],
    "m_axis": ["m_axis_tready", "m_axis_tvalid", "m_axis_tdata[0]"],
    "desc": ["desc_in_valid", "desc_in_data[110]", "desc_in_data[255]", "desc_out_valid", "desc_out_data[0]",
             # Inputs that carried more than 2 fF of port wire in release 1.0, besides the samples above
             "desc_in_data[26]", "desc_in_data[36]", "desc_in_data[117]", "desc_in_data[124]", "desc_in_data[127]",
             "desc_in_data[130]", "desc_in_data[156]", "desc_in_data[188]", "desc_in_data[226]",
             "desc_in_data[234]", "desc_in_data[235]"],
    "s_axil": ["s_axil_awvalid", "s_axil_wdata[0]", "s_axil_rready", "s_axil_rdata[0]", "s_axil_bvalid"],
    "irq": ["irq"],
}
TIMER_MINUTES = 20


def ports():
    return [port for group in PORTS.values() for port in group]


def interface(port):
    return next(name for name, group in PORTS.items() if port in group)


def write_wrapper(netlist, path):
    """A top with the block's ports and one instance of the model."""
    text = Path(netlist).read_text()
    match = re.search(r"^module ldl\b.*?;(.*?)^\s*(?:[A-Za-z_\\][^\s]*\s+[A-Za-z_\\][^\s]*\s*\(|endmodule)",
                      text, re.M | re.S)
    if not match:
        raise RuntimeError(f"no module ldl in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M)
    names = [name.strip() for _, _, group in declarations for name in group.split(",")]
    if not names:
        raise RuntimeError(f"module ldl in {netlist} has no ports")
    lines = ["// Wrapper of the ldl timing model, written by scripts/compare_views.py",
             f"module ldl_model_top ({', '.join(names)});"]
    for direction, width, group in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{group.strip()};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  ldl u_ldl ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_ideal_sdc(sdc, path):
    """The constraints with an ideal edge at every input in place of the driving cell."""
    text, count = re.subn(r"^set_driving_cell .*$", "set_input_transition 0 [all_inputs]",
                          Path(sdc).read_text(), flags=re.M)
    if count == 0:
        raise RuntimeError(f"{sdc} sets no driving cell")
    Path(path).write_text(text)


def run_timer(side, sdc, label, args, work, model=None):
    out = work / f"{side}_{args.corner}_{label}.txt"
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    env.update(COMPARE_SIDE=side, COMPARE_CORNER=args.corner, COMPARE_SDC=str(sdc),
               COMPARE_PORTS=" ".join(ports()), COMPARE_OUT=str(out))
    if side == "flat":
        env.update(COMPARE_NETLIST=args.netlist, COMPARE_SPEF=args.spef)
    else:
        env.update(COMPARE_MODEL=str(model), COMPARE_WRAPPER=str(work / "ldl_model_top.v"))
    log = out.with_suffix(".log")
    out.unlink(missing_ok=True)
    print(f"compare_views: timing the {side} side at {args.corner}, {label}, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 "scripts/compare_views.tcl"],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMER_MINUTES * 60)
    if result.returncode != 0 or not out.exists():
        tail = log.read_text().splitlines()[-5:]
        raise RuntimeError(f"the {side} timing run failed: " + " / ".join(tail))
    slacks = {}
    wires = {}
    for line in out.read_text().splitlines():
        port, direction, check, edge, slack, wire = line.split()
        slacks[(port, check, edge)] = None if slack == "none" else float(slack)
        wires[port] = (direction, float(wire))
    if all(value is None for value in slacks.values()):
        raise RuntimeError(f"no port is timed on the {side} side")
    return slacks, wires


def compare(flat, model, wires, label):
    """Print the table and return the ports whose slacks differ by more than the tolerance."""
    print(f"compare_views: {label}, slack in ps, worst edge, tolerance {TOLERANCE_PS:g} ps")
    print(f"  {'':<7}{'port':<19}{'wire fF':>8}{'setup block':>13}{'setup model':>13}"
          f"{'hold block':>12}{'hold model':>12}{'largest diff':>14}")
    failed = []
    for port in ports():
        row = {}
        largest = 0.0
        missing = False
        for check in ("setup", "hold"):
            for side, slacks in (("block", flat), ("model", model)):
                values = [slacks.get((port, check, edge)) for edge in ("rise", "fall")]
                present = [value for value in values if value is not None]
                row[check, side] = min(present) if present else None
            for edge in ("rise", "fall"):
                mine, theirs = flat.get((port, check, edge)), model.get((port, check, edge))
                if (mine is None) != (theirs is None):
                    missing = True
                elif mine is not None:
                    largest = max(largest, abs(theirs - mine))
        if missing or largest > TOLERANCE_PS:
            failed.append(port)

        def show(value, width):
            return f"{'none' if value is None else f'{value:.1f}':>{width}}"

        print(f"  {interface(port):<7}{port:<19}{wires[port][1]:>8.1f}{show(row['setup', 'block'], 13)}"
              f"{show(row['setup', 'model'], 13)}{show(row['hold', 'block'], 12)}{show(row['hold', 'model'], 12)}"
              f"{'one side' if missing else f'{largest:.2f}':>14}{'  FAIL' if port in failed else ''}")
    return failed


def plant(model, work, port):
    """A copy of the model with the setup arc of one input port later by PLANTED_PS."""
    lines = Path(model).read_text().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        raise RuntimeError(f"no pin {port} in {model}")
    index = next(index for index in range(start, len(lines)) if "timing_type : setup_rising" in lines[index])
    changed = 0
    while index + 1 < len(lines) and "timing()" not in lines[index + 1] and "pin(" not in lines[index + 1]:
        index += 1
        if "values(" in lines[index] or lines[index].lstrip().startswith('"'):
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + PLANTED_PS:g}",
                                  lines[index])
            changed += 1
    if not changed:
        raise RuntimeError(f"no setup arc of {port} in {model}")
    copy = work / f"{Path(model).stem}_planted.lib"
    copy.write_text("\n".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the mode")
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true",
                        help=f"also compare a copy of the model with one setup arc {PLANTED_PS:g} ps later, "
                             "which must fail")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.netlist, args.spef, args.sdc, args.model):
            if not Path(path).is_file():
                raise RuntimeError(f"{path} is missing")
        write_wrapper(args.netlist, work / "ldl_model_top.v")

        # Time the ports with the constraints as they are
        flat, wires = run_timer("flat", args.sdc, "driven", args, work)
        model, _ = run_timer("model", args.sdc, "driven", args, work, Path(args.model))
        driven = compare(flat, model, wires, f"{args.model} against the block at {args.corner}, driven")

        # Time them again from an ideal edge, which leaves the driver out
        # A driver sees the wire behind a port as resistance and capacitance, and the model holds it as
        # a capacitance alone, so only this table tells the model's own arcs apart from that.
        ideal_sdc = work / f"ideal_{Path(args.sdc).name}"
        write_ideal_sdc(args.sdc, ideal_sdc)
        ideal_flat, _ = run_timer("flat", ideal_sdc, "ideal", args, work)
        ideal_model, _ = run_timer("model", ideal_sdc, "ideal", args, work, Path(args.model))
        ideal = compare(ideal_flat, ideal_model, wires, f"{args.model} against the block at {args.corner}, ideal edge")

        # Plant a later setup arc on an input that agrees, which must then fail
        caught = True
        if args.plant:
            inputs = [port for port in ports() if wires[port][0] == "input" and port not in driven + ideal]
            if not inputs:
                raise RuntimeError("no input agrees, so no fault can be planted")
            port = inputs[0]
            planted = plant(args.model, work, port)
            print(f"compare_views: planted {PLANTED_PS:g} ps on the setup arc of {port} in {planted}")
            late, _ = run_timer("model", ideal_sdc, "planted", args, work, planted)
            caught = port in compare(ideal_flat, late, wires, f"{planted} against the block at {args.corner}, ideal edge")
            print(f"compare_views: the planted arc of {port} was {'caught' if caught else 'MISSED'}")
    except (OSError, RuntimeError, ValueError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"compare_views: FAIL, cannot compare: {error}")
        return 1

    if driven and not ideal:
        print("compare_views: the arcs agree from an ideal edge, so the driven difference lies in the driver "
              "and the wire behind the port")
    if driven or ideal or not caught:
        print(f"compare_views: FAIL at {args.corner}, over {TOLERANCE_PS:g} ps: driven {len(driven)} ports"
              f"{' (' + ', '.join(driven) + ')' if driven else ''}, ideal edge {len(ideal)} ports"
              f"{'' if caught else ', and the planted arc was missed'}")
        return 1
    print(f"compare_views: PASS, {len(ports())} ports within {TOLERANCE_PS:g} ps at {args.corner}, "
          f"driven and from an ideal edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
