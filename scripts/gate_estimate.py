#!/usr/bin/env python3
# ==============================================================================
# gate_estimate.py : what clock gating each register bank saves and costs
# ==============================================================================
# Estimates, at the typical corner that sign-off's power check uses, for each
# bank behind a clock gate of a gated synthesis (min bank 1):
#   saving  registers' clock-pin internal energy (Liberty) and their share of
#           the leaf tree power of the base layout (power report by cell),
#           for the clock edges that the gate removes on the workload run
#   cost    the gate's clock-pin and output internal energy (Liberty)
# and a summary for each smallest bank, by unit, and of the base layout's
# tree power by kind of cell. Writes the bank table given by --table.

import argparse
import csv
import re
import sys
from collections import defaultdict

FREQ = 133.333e6


def liberty_energy(liberty, cell, pin):
    """Rise plus fall internal energy (pJ) of a pin at the tables' first point,
    from the first internal_power group without SCE high."""
    text = open(liberty).read()
    match = re.search(r'\n  cell \("?%s"?\) \{' % cell, text)
    start = match.start() if match else -1
    if start < 0:
        sys.exit(f"gate_estimate: {cell} not in {liberty}")
    end = text.find("\n  cell (", start + 10)
    block = text[start:end]
    match = re.search(r'pin \("?%s"?\) \{(.*?)\n    \}' % pin, block, re.S)
    if not match:
        sys.exit(f"gate_estimate: no pin {pin} of {cell}")
    for group in re.findall(r"internal_power \(\) \{(.*?)\n      \}", match.group(1), re.S):
        when = re.search(r'when : "([^"]*)"', group)
        if when and re.search(r"(?<!!)SCE", when.group(1)):
            continue
        energy = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r".*?values \((.*?)\);", group, re.S)
            if table:
                energy += float(table.group(1).replace("\\", "").replace('"', "").split(",")[0])
        return energy
    sys.exit(f"gate_estimate: no internal power of {cell}/{pin}")


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def bank_name(register):
    name = re.sub(r"\$.*$", "", register)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", required=True, help="scripts/clock_gate_banks.tcl output")
    parser.add_argument("--activity", required=True, help="scripts/gate_activity output")
    parser.add_argument("--tree", required=True, help="scripts/clock_tree_cells.tcl output, base layout")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv, base layout")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    pin_energy = liberty_energy(args.liberty, "sg13g2_sdfrbpq_1", "CLK")
    gate_clock = liberty_energy(args.liberty, "sg13g2_slgcp_1", "CLK")
    gate_output = liberty_energy(args.liberty, "sg13g2_slgcp_1", "GCLK")
    e_pin = pin_energy * 1e-12 * FREQ * 1e6          # uW at the full clock rate
    e_gate_clock = gate_clock * 1e-12 * FREQ * 1e6
    e_gate_output = gate_output * 1e-12 * FREQ * 1e6

    # Base layout's tree by kind of cell
    norm = lambda name: name.replace("\\", "")
    power = {norm(row["instance"]): float(row["total_w"]) * 1e3 for row in read_tsv(args.power)}
    kinds = defaultdict(lambda: [0, 0, 0.0])
    for row in read_tsv(args.tree):
        name = norm(row["inst"])
        if name not in power:
            sys.exit(f"gate_estimate: {name} has no power")
        if "slgcp" in row["master"]:
            kind = "clock gates"
        elif name.startswith(("clkbuf_round", "clkbuf_delay", "clkbuf_eco")) or "_split_" in name:
            kind = "levelling buffers (post-tree hook, ECO clock stage)"
        elif int(row["macros"]):
            kind = "SRAM tap buffers"
        elif int(row["registers"]):
            kind = "leaf buffers"
        else:
            kind = "upper tree buffers"
        domain = "gated" if "/" in name or "_u_" in name else "free"
        if kind == "leaf buffers":
            kind += f" ({domain})"
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += int(row["registers"])
        entry[2] += power[name]
    free = kinds["leaf buffers (free)"]
    if not free[1]:
        sys.exit("gate_estimate: no free leaf buffer in the tree table")
    e_leaf = free[2] * 1e3 / free[1]                # uW per register, free leaves

    activity = {row["gate"]: row for row in read_tsv(args.activity)}
    cycles = max(int(row["edges"]) for row in activity.values())
    rows = []
    for bank in read_tsv(args.banks):
        gate = bank["gate"]
        if gate not in activity:
            sys.exit(f"gate_estimate: no activity for {gate}")
        edges = int(activity[gate]["edges"])
        passed = int(activity[gate]["passed"])
        width = int(bank["registers"])
        rate = edges / cycles
        duty = passed / edges if edges else 0.0
        rows.append({
            "gate": gate, "unit": gate.split(".")[0], "bank": bank_name(bank["sample"]),
            "width": width, "enable": bank["enable"], "rtl": gate.endswith("u_cell"),
            "rate": rate, "duty": duty,
            "clock": width * e_leaf * rate * (1 - duty),
            "registers": width * e_pin * rate * (1 - duty),
            "cost": e_gate_clock * rate + e_gate_output * rate * duty,
        })

    with open(args.table, "w") as out:
        out.write("# Written by scripts/gate_estimate.py (make gate-analysis); estimates, uW at 133 MHz, typical corner\n")
        out.write("unit\tbank\twidth\tenable\tgate\tclock_rate\tduty\tsave_clock_uw\tsave_registers_uw\tcost_uw\tnet_uw\n")
        for row in sorted(rows, key=lambda r: (r["unit"], -r["width"], r["bank"])):
            if row["rtl"]:
                continue
            net = row["clock"] + row["registers"] - row["cost"]
            out.write(f"{row['unit']}\t{row['bank']}\t{row['width']}\t{row['enable']}\t{row['gate']}\t"
                      f"{row['rate']:.3f}\t{row['duty']:.4f}\t{row['clock']:.2f}\t{row['registers']:.2f}\t"
                      f"{row['cost']:.2f}\t{net:.2f}\n")

    print(f"gate_estimate: workload {cycles} clock edges; energies per cycle (pJ): register CLK {pin_energy:.4f}, "
          f"gate CLK {gate_clock:.4f}, gate GCLK {gate_output:.4f}")
    print(f"gate_estimate: at 133 MHz (uW): register pin {e_pin:.2f}, free leaf share per register {e_leaf:.2f}, "
          f"gate clock {e_gate_clock:.2f}, gate output {e_gate_output:.2f}")
    print("gate_estimate: base tree by kind: cells, registers driven, mW")
    for kind, (count, registers, mw) in sorted(kinds.items(), key=lambda item: -item[1][2]):
        print(f"  {kind:55s} {count:5d} {registers:6d} {mw:8.3f}")
    print(f"  {'total':55s} {sum(v[0] for v in kinds.values()):5d} {'':6s} {sum(v[2] for v in kinds.values()):8.3f}")
    new = [row for row in rows if not row["rtl"]]
    print("gate_estimate: smallest bank, gates, registers, clock saving, gate cost, register saving, net (mW), banks that do not pay")
    for smallest in (1, 2, 4, 8, 16, 32):
        chosen = [row for row in new if row["width"] >= smallest]
        print(f"  {smallest:3d} {len(chosen):4d} {sum(r['width'] for r in chosen):6d} "
              f"{sum(r['clock'] for r in chosen) / 1e3:7.2f} {sum(r['cost'] for r in chosen) / 1e3:6.2f} "
              f"{sum(r['registers'] for r in chosen) / 1e3:7.2f} "
              f"{sum(r['clock'] + r['registers'] - r['cost'] for r in chosen) / 1e3:7.2f} "
              f"{sum(1 for r in chosen if r['clock'] + r['registers'] < r['cost']):4d}")
    print("gate_estimate: by width, banks, mean duty, saving and cost per gate (uW)")
    for low, high in ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 10 ** 9)):
        chosen = [row for row in new if low <= row["width"] <= high]
        if chosen:
            print(f"  {low}-{high if high < 10 ** 9 else ''}: {len(chosen)} banks, duty {sum(r['duty'] for r in chosen) / len(chosen):.3f}, "
                  f"saving {sum(r['clock'] + r['registers'] for r in chosen) / len(chosen):.2f}, "
                  f"cost {sum(r['cost'] for r in chosen) / len(chosen):.2f}")


if __name__ == "__main__":
    main()
