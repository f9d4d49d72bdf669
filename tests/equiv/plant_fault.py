#!/usr/bin/env python3
"""Copy of a netlist with one gate of a register's cone changed"""

import argparse
import re
import sys
import threading

import cones

SWAPS = (("AND2x", "OR2x"), ("OR2x", "AND2x"), ("NAND2x", "NOR2x"), ("NOR2x", "NAND2x"),
         ("XOR2x", "XNOR2x"), ("XNOR2x", "XOR2x"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True, help="register of the netlist whose cone gets the fault")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = cones.read_netlist(args.netlist, "ldl")
    cells = cones.read_liberty(args.liberty, {cell_type for cell_type, _, _ in netlist["instances"]})
    holds = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
    design = cones.gate_design(netlist, cells, holds)
    if args.register not in design.registers:
        raise cones.Failure(f"no register {args.register} in {args.netlist}")
    order, _ = cones.cone(design, [args.register])
    types = {instance: cell_type for cell_type, instance, _ in netlist["instances"]}

    # Take the first two-input gate of the cone, by name
    chosen = None
    for instance in sorted({design.owners[net] for net in order if net in design.owners}):
        for old, new in SWAPS:
            if types[instance].startswith(old):
                chosen = (instance, types[instance], new + types[instance][len(old):])
                break
        if chosen:
            break
    if not chosen:
        raise cones.Failure(f"the cone of {args.register} has no two-input gate to change")
    instance, old_type, new_type = chosen

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)" + re.escape(old_type) + r"(\s+)(\\?)" + re.escape(instance) + r"(\s)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + new_type + match.group(2) + match.group(3)
                              + instance + match.group(4), text)
    if count != 1:
        raise cones.Failure(f"found {instance} {count} times in {args.netlist}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"plant: {instance} changed from {old_type} to {new_type} in {args.out}")


def run():
    global exit_code
    try:
        main()
        exit_code = 0
    except (cones.Failure, ValueError, OSError) as error:
        print(f"plant: FAIL, {error}")
        exit_code = 1


exit_code = 2

if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(exit_code)
