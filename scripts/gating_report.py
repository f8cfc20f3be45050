#!/usr/bin/env python3
# ==============================================================================
# gating_report.py : the effect of clock gating, between two sign-off runs
# ==============================================================================
# For a base layout and a gated one, each with its final database's instance
# kinds (scripts/instance_kinds.tcl), sign-off's workload activity
# (activity/activity.tcl) and power by instance (power/instances.tsv):
#   - clock gates: count and area
#   - register clock-pin toggles on the workload, and the share removed
#   - power by group: clock network (tree cells and gates), registers,
#     logic, SRAMs, physical cells, leakage (of all), and the total
# Fails when a file is missing, a line is not understood, a register's
# clock pin has no activity, or an instance has no kind.

import argparse
import csv
import re
import sys
from collections import defaultdict

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUPS = ["clock network", "registers", "logic", "SRAMs", "physical"]
KIND_GROUP = {"clock_tree": "clock network", "clock_gate": "clock network", "register": "registers",
              "logic": "logic", "sram": "SRAMs", "physical": "physical"}


def read_tsv(path):
    try:
        with open(path) as file:
            return list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        sys.exit(f"gating_report: {error}")


def read_activity(path):
    toggles = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"gating_report: {error}")
    for line in lines:
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            sys.exit(f"gating_report: cannot read '{line}' in {path}")
        toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        sys.exit(f"gating_report: no activity in {path}")
    return toggles


def summary(kinds_path, activity_path, power_path):
    norm = lambda name: name.replace("\\", "")
    kinds = {norm(row["instance"]): row for row in read_tsv(kinds_path)}
    toggles = read_activity(activity_path)
    groups = defaultdict(float)
    leakage = 0.0
    for row in read_tsv(power_path):
        name = norm(row["instance"])
        if name not in kinds:
            sys.exit(f"gating_report: {name} of {power_path} is not in {kinds_path}")
        groups[KIND_GROUP[kinds[name]["kind"]]] += float(row["total_w"]) * 1e3
        leakage += float(row["leakage_w"]) * 1e3
    registers = [name for name, row in kinds.items() if row["kind"] == "register" and not name.startswith("spare_")]
    pin_toggles = 0.0
    for name in registers:
        key = name.replace("/", ".") + ".CLK"
        if key not in toggles:
            sys.exit(f"gating_report: no activity for {key} in {activity_path}")
        pin_toggles += toggles[key]
    gates = [row for row in kinds.values() if row["kind"] == "clock_gate"]
    return {
        "groups": groups, "leakage": leakage, "total": sum(groups.values()),
        "registers": len(registers), "pin_toggles": pin_toggles, "clock": toggles.get("clk", 0.0),
        "gates": len(gates), "gate_area": sum(float(row["area"]) for row in gates),
    }


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-kinds", required=True)
        parser.add_argument(f"--{side}-activity", required=True)
        parser.add_argument(f"--{side}-power", required=True)
    args = parser.parse_args()
    before = summary(args.before_kinds, args.before_activity, args.before_power)
    after = summary(args.after_kinds, args.after_activity, args.after_power)
    if not before["clock"] or not after["clock"]:
        sys.exit("gating_report: no activity for the clock port clk")

    print(f"gating_report: clock gates {before['gates']} -> {after['gates']}, "
          f"area {before['gate_area']:.1f} -> {after['gate_area']:.1f} um2")
    # Toggles per register and clock toggle, so that runs of another length compare
    rate_before = before["pin_toggles"] / before["clock"]
    rate_after = after["pin_toggles"] / after["clock"]
    print(f"gating_report: registers {before['registers']} -> {after['registers']} (spares left out)")
    print(f"gating_report: register clock-pin toggles per clock toggle {rate_before:.1f} -> {rate_after:.1f}, "
          f"{100.0 * (1.0 - rate_after / rate_before):.1f}% removed")
    print("gating_report: power by group (mW), before, after, change")
    for group in GROUPS:
        b, a = before["groups"][group], after["groups"][group]
        print(f"  {group:15s} {b:8.3f} {a:8.3f} {a - b:+8.3f}")
    print(f"  {'leakage (all)':15s} {before['leakage']:8.3f} {after['leakage']:8.3f} {after['leakage'] - before['leakage']:+8.3f}")
    print(f"  {'total':15s} {before['total']:8.3f} {after['total']:8.3f} {after['total'] - before['total']:+8.3f}")


if __name__ == "__main__":
    main()
