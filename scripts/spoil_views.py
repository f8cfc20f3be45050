#!/usr/bin/env python3
# ==============================================================================
# spoil_views.py : hand-off views with one planted fault each
# ==============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

MODELS = tuple(f"caf_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("slow", "fast"))
SLACKS = tuple(f"port_slacks_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("slow", "fast"))
VIEWS  = ("caf.lef", "caf.v", "caf_physical.v", "placed_cells.txt", "caf_spares.txt", "caf.pins",
          "caf_func.sdc", "caf_shift.sdc") + MODELS + SLACKS


def substitute(text, pattern, replacement, label, flags=0):
    spoiled, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"spoil_views: cannot plant '{label}': pattern not found")
    return spoiled


# smp_sync is moved to the east edge and a TopMetal2 obstruction is added.
def spoil_lef(text):
    width = float(re.search(r"SIZE\s+([0-9.]+)\s+BY", text).group(1))
    def east(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{width - (x2 - x1):g} {y1:g} {width:g} {y2:g}"
    text = substitute(text, r"(PIN smp_sync\n(?:.*\n)*?\s+RECT\s+)([0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+)", east, "lef edge")
    return substitute(text, r"(\n  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", "lef TopMetal2")


# smp_a_i loses its top bit.
def spoil_netlist(text):
    return substitute(text, r"^(\s*input\s+)\[9:0\](\s+smp_a_i\s*;)", r"\g<1>[8:0]\2", "netlist width", re.M)


# smp_sync needs 4 ns of setup at the slow corner.
def spoil_slow(text):
    return substitute(text, r'(pin\("smp_sync"\)(?:.*\n)*?\s+timing_type : setup_rising;\s*\n\s*rise_constraint\(scalar\) \{\s*\n\s*values\(")[^"]*',
                      r"\g<1>4.00000", "liberty setup")


# det_valid switches 0.5 ns after the clock pin at the fast corner.
def spoil_fast(text):
    def fast(match):
        return re.sub(r'values\("[^"]*"\)', lambda row: 'values("' + ",".join(["0.50000"] * 7) + '")', match.group(0))
    return substitute(text, r'pin\("det_valid"\) \{(?:.*\n)*?    \}\n', fast, "liberty clock-to-output")


# det_data[5] rises 50 ps sooner after the clock in the slow functional model.
def spoil_arc(text):
    def sooner(match):
        values = [float(value) - 0.05 for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values)
    return substitute(text, r'(pin\("det_data\[5\]"\)(?:.*\n)*?\s+cell_rise\(\w+\) \{\s*\n[^\n]*\n\s*values\(")([^"]*)',
                      sooner, "liberty clock-to-output arc")


# scan_en needs 50 ps less hold on clk in the fast shift model.
def spoil_shift(text):
    def shorter(match):
        return match.group(1) + f"{float(match.group(2)) - 0.05:.5f}"
    return substitute(text, r'(pin\("scan_en"\)(?:.*\n)*?\s+related_pin : "clk";\s*\n\s*timing_type : hold_rising;\s*\n'
                            r'\s*rise_constraint\(scalar\) \{\s*\n\s*values\(")([^"]*)', shorter, "liberty shift hold")


# One antenna diode is left out of the physical netlist.
def spoil_physical(text):
    return substitute(text, r"^ sg13g2_antennanp ANTENNA_1 \(.*?\);\n", "", "physical diode", re.M | re.S)


# smp_sync is listed on the east edge.
# One spare cell is left out of the spare list.
def spoil_spares(text):
    return substitute(text, r"^spare_\S+ .*\n", "", "spare entry", re.M)


def spoil_pins(text):
    text = substitute(text, r"^(west\s+middle.*?) smp_sync ", r"\1 ", "pin order west", re.M)
    return substitute(text, r"^(east\s+below_list.*)$", r"\1 smp_sync", "pin order east", re.M)


# The helper comes back.
def spoil_sdc_helper(text):
    return substitute(text, r"^(set_load .*\n)", r"\1source /opt/signoff/sdc.tcl\n", "sdc helper", re.M)


# The west budget is widened.
def spoil_sdc_budget(text):
    return substitute(text, r"(set_input_delay -clock clk -max \[expr \{\$::caf_arrival\(clk\) \+ )3\.40(\}\] \[get_ports smp_\*\])",
                      r"\g<1>3.60\2", "sdc budget")


SPOILS = {
    "lef":          ("caf.lef",      spoil_lef,        ["pin edges", "TopMetal2 free"]),
    "netlist":      ("caf.v",        spoil_netlist,    ["ports, LEF"]),
    "liberty_slow": ("caf_func_slow.lib", spoil_slow,  ["west inputs setup slow"]),
    "liberty_fast": ("caf_func_fast.lib", spoil_fast,  ["east outputs hold fast"]),
    "liberty_arc":  ("caf_func_slow.lib", spoil_arc,   ["model vs block func slow"]),
    "liberty_shift": ("caf_shift_fast.lib", spoil_shift, ["model vs block shift fast"]),
    "physical":     ("caf_physical.v", spoil_physical, ["physical netlist"]),
    "spares":       ("caf_spares.txt", spoil_spares,   ["spare list"]),
    "pin_order":    ("caf.pins",     spoil_pins,       ["pin edges"]),
    "sdc_helper":   ("caf_func.sdc", spoil_sdc_helper, ["SDC caf_func.sdc alone"]),
    "sdc_budget":   ("caf_func.sdc", spoil_sdc_budget, ["SDC budgets slow", "SDC budgets fast"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    for name, (view, spoil, expected) in SPOILS.items():
        folder = arguments.out / name
        folder.mkdir(parents=True)
        for file in VIEWS:
            source = (arguments.views / file).resolve()
            if not source.is_file():
                sys.exit(f"spoil_views: {source} is missing")
            if file == view:
                (folder / file).write_text(spoil(source.read_text()))
            else:
                (folder / file).symlink_to(source)
        (folder / "expected").write_text("\n".join(expected) + "\n")
        print(f"spoil_views: {name}: {view} spoiled, expecting MISS on {', '.join(expected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
