#!/usr/bin/env python3
# ==============================================================================
# check_antenna_gds.py : antenna ratios on the GDS, macros included
# ==============================================================================

"""Runs the kit's antenna deck on a GDS with two changes: no net counts as
protected as a whole, and each layer's metal counts only while no diffusion
(a driver or a diode) is joined to the gate by the metal up to that layer.
The macros' own metal and gates are in the GDS, so nets into and out of
the SRAMs are judged as built. Metal ratios up to MAY_STAND are listed and
pass; anything else in the report fails.

usage: check_antenna_gds.py GDS TOPCELL WORKDIR THREADS"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
MAY_STAND = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]

# The deck's three lines and what replaces them
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"check_antenna_gds: FAIL: {message}")
    sys.exit(1)


def strict_deck(workdir):
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(decks, "antenna.drc")) as file:
        text = file.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} copies of \"{old}\", not one")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        fail("the kit's antenna deck does not set script_dir once")
    path = os.path.join(workdir, "antenna_strict.drc")
    with open(path, "w") as file:
        file.write(text)
    return path


def read_items(report):
    root = ElementTree.parse(report).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in categories]
    if missing:
        fail(f"the report has no category {', '.join(missing)}, so the rules did not all run")

    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = [tuple(float(number) for number in point.split(","))
                           for point in text[len("polygon: ("):-1].split(";")]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                fail(f"unread value \"{text}\" in {category}")
            values[match.group(1)] = float(match.group(2))
        items.append((category, polygon, values))
    return items


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-1])
    gds, top, workdir, threads = sys.argv[1:]

    # KLayout reads a relative report path from the GDS's folder
    gds = os.path.abspath(gds)
    workdir = os.path.abspath(workdir)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    os.makedirs(workdir, exist_ok=True)
    deck = strict_deck(workdir)
    report = os.path.join(workdir, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)

    log = os.path.join(workdir, "antenna_strict.log")
    with open(log, "w") as file:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}", "-rd", f"threads={threads}"],
                                stdout=file, stderr=subprocess.STDOUT)
    # KLayout can end with 0 after an error in the deck
    with open(log) as file:
        errors = [line for line in file if line.startswith("ERROR")]
    if result.returncode != 0 or errors or not os.path.isfile(report):
        fail(f"klayout ended with {result.returncode} and {len(errors)} errors, see {log}")

    # Each gate once, at the first metal over the limit and its worst ratio
    gates = {}
    unjudged = []
    for category, polygon, values in read_items(report):
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or polygon is None or match.group(1) not in METALS:
            unjudged.append(category)
            continue
        depth = METALS.index(match.group(1)) + 1
        if any(tag not in values for tag in METAL_TAGS[:depth]):
            fail(f"an item of {category} lacks a layer ratio")
        ratio = sum(values[tag] for tag in METAL_TAGS[:depth])
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        key = (min(xs), min(ys), max(xs), max(ys))
        first, worst = gates.get(key, (match.group(1), 0.0))
        if METALS.index(match.group(1)) < METALS.index(first):
            first = match.group(1)
        gates[key] = (first, max(worst, ratio))

    over = 0
    sites = os.path.join(workdir, "antenna_sites.txt")
    with open(sites, "w") as file:
        for key, (first, worst) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
            x = (key[0] + key[2]) / 2
            y = (key[1] + key[3]) / 2
            verdict = "stands" if worst <= MAY_STAND else "MISS"
            over += verdict == "MISS"
            file.write(f"{x:.3f} {y:.3f} {first} {worst:.1f}\n")
            print(f"gate at ({x:.3f}, {y:.3f}) um: over {LIMIT:.0f} from {first}, worst ratio {worst:.1f}, {verdict}")
    for category in sorted(set(unjudged)):
        print(f"{category}: {unjudged.count(category)} items, MISS")

    print(f"gates over the limit of {LIMIT:.0f}: {len(gates)}, of which over {MAY_STAND:.0f}: {over}")
    print(f"other antenna rules broken: {len(unjudged)}")
    if over or unjudged:
        fail(f"{over} gates over {MAY_STAND:.0f} and {len(unjudged)} other items, see {report}")
    print("check_antenna_gds: PASS")


main()
