#!/usr/bin/env python3
"""Check that the clock period is set in one place and read the same everywhere.

The functional constraints set core_period (ps) once; design.json's clocks and every bench run
of its workload list must take the same period (clk_core) and twice it (clk_cfg), since the
power runs clock the bench at the period that its plusarg gives. With --negative the check is
run on a copy whose first plusarg names another period, and passes only if that copy fails.
"""
import argparse
import copy
import json
import re
import sys


def read_core_period(sdc_path):
    periods = []
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set\s+core_period\s+(\S+)\s*$", line)
            if match:
                periods.append(float(match.group(1)))
    if len(periods) != 1:
        raise SystemExit(f"period: {sdc_path} sets core_period {len(periods)} times, not once")
    return periods[0]


def misses(core_ps, design):
    found = []
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, factor in (("clk_core", 1), ("clk_cfg", 2)):
        if port not in clocks:
            found.append(f"design.json has no clock {port}")
            continue
        for key in ("period_ns", "target_ns"):
            want = core_ps * factor / 1000.0
            if abs(clocks[port][key] - want) > 1e-9:
                found.append(f"design.json {port} {key} {clocks[port][key]} is not {want}")
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        found.append("design.json has no bench runs")
    for run in plusargs:
        values = re.findall(r"\+period_ns=(\S+)", run)
        if len(values) != 1:
            found.append(f"bench run '{run}' gives period_ns {len(values)} times, not once")
        elif abs(float(values[0]) - core_ps / 1000.0) > 1e-9:
            found.append(f"bench run '{run}' is clocked at {values[0]} ns, not {core_ps / 1000.0}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/ldl_func.sdc")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--negative", action="store_true")
    args = parser.parse_args()
    core_ps = read_core_period(args.sdc)
    with open(args.design) as handle:
        design = json.load(handle)
    if args.negative:
        planted = copy.deepcopy(design)
        planted["bench"]["plusargs"][0] = re.sub(r"\+period_ns=\S+", "+period_ns=1.072",
                                                 planted["bench"]["plusargs"][0])
        if core_ps == 1072:
            planted["bench"]["plusargs"][0] = planted["bench"]["plusargs"][0].replace("1.072", "0.937")
        if not misses(core_ps, planted):
            print("period: FAIL, a bench run at another period was not caught")
            return 1
        print("period: the planted bench run at another period is caught")
    found = misses(core_ps, design)
    for miss in found:
        print(f"period: {miss}")
    if found:
        print("period: FAIL")
        return 1
    print(f"period: PASS, clk_core {core_ps:g} ps in the constraints, design.json and "
          f"{len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
