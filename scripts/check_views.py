#!/usr/bin/env python3
# ==============================================================================
# check_views.py : consistency and budget check of the hand-off views
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tempfile
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_timing import TimingError, compare, model_slacks, read_slacks  # noqa: E402

# ------------------------------------------------------------------------------
# Block budgets
# ------------------------------------------------------------------------------

PERIOD        = 7.5
SETUP_MARGIN  = 0.225
HOLD_MARGIN   = 0.05
WEST_INPUT    = 3.40
EAST_OUTPUT   = 3.75
EAST_INPUT    = 3.75
MINIMUM_DELAY = 0.0

CORNERS      = ("slow", "fast")
MODES        = ("func", "shift")
MODELS       = tuple((mode, corner) for mode in MODES for corner in CORNERS)
EDGE_LAYER   = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
OBS_LAYERS   = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS  = ("TopVia2", "TopMetal2")
SUPPLIES     = {"VDD": "power", "VSS": "ground"}
HELPER_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "set_driving_cell")
EAST_OUTPUTS = ("chn_*", "det_valid", "det_data*", "rpl_valid", "rpl_last", "rpl_path", "rpl_data*")
EAST_INPUTS  = ("det_ready", "rpl_ready")
WEST_INPUTS  = ("smp_*",)


# A model may be optimistic against the block by no more than this (ns). The
# correction is exact at the SDC's loads but for the 5-decimal values of the
# Liberty and the one clock-to-output table that serves both setup and hold
# (integration notes, section 12).
TOLERANCE = 0.001

# Ports whose setup and hold arcs the shift model must carry, by clock
SHIFT_ARCS = {"scan_en": ("clk", "ring_clk"), "test_mode": ("clk", "ring_clk"),
              "rst_n": ("clk",), "ring_rst_n": ("ring_clk",)}

KIT_CDL = ("ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl")
SUPPLY_NETS = {"VDD": "VDD", "VDDARRAY": "VDD", "VSS": "VSS"}


class Miss(Exception):
    pass


results = []


def report(name, ok, detail):
    results.append(ok)
    print(f"{name:<28} {detail}  {'PASS' if ok else 'MISS'}")


def bits_to_buses(bits):
    """{bit name: direction} -> {port: (direction, msb, lsb)}"""
    grouped = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, entries in grouped.items():
        directions = {direction for _, direction in entries}
        indices = [index for index, _ in entries]
        direction = directions.pop() if len(directions) == 1 else "mixed"
        if None in indices:
            ports[base] = (direction, None, None) if len(indices) == 1 else (direction, "scalar+bus", None)
            continue
        msb, lsb = max(indices), min(indices)
        contiguous = sorted(indices) == list(range(lsb, msb + 1))
        ports[base] = (direction, msb, lsb) if contiguous else (direction, "gaps", None)
    return ports


def width_text(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction}[{msb}:{lsb}]"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_pin_order(path):
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) < 3 or words[0] not in EDGE_LAYER:
            raise Miss(f"{path.name}:{number}: cannot read '{line}'")
        edge, part = words[0], words[1]
        names = []
        for word in words[2:]:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if match:
                high, low = int(match.group(2)), int(match.group(3))
                names += [f"{match.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]
            elif re.fullmatch(r"\w+", word):
                names.append(word)
            else:
                raise Miss(f"{path.name}:{number}: cannot read pin '{word}'")
        pins.append((edge, part, names))
    return pins


def read_lef(path):
    lef = {"pins": {}, "obs": [], "size": None, "layers": set()}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin:
            pin["use"] = words[1].lower()
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
            lef["layers"].add(layer)
        elif key == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if in_obs:
                lef["obs"].append((layer, box))
            elif pin:
                pin["shapes"].append((layer, box))
            else:
                raise Miss(f"{path.name}:{number}: RECT outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key in ("VIA", "POLYGON"):
            raise Miss(f"{path.name}:{number}: {key} is not read by this check")
    if lef["size"] is None:
        raise Miss(f"{path.name}: no SIZE")
    return lef


def read_netlist(path):
    text = path.read_text()
    match = re.search(r"^module\s+caf\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Miss(f"{path.name}: no module caf")
    header = [name.strip() for name in match.group(1).split(",")]
    bits = {}
    declared = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", match.group(2), re.M):
        declared.add(name)
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    if set(header) != declared:
        raise Miss(f"{path.name}: header and declarations differ: {sorted(set(header) ^ declared)}")
    return bits


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def read_liberty(path):
    """Nested groups: {'type', 'args', 'attributes', 'groups'}."""
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attributes"][name] = values
            else:
                raise Miss(f"{path.name}: cannot read near token {position} ('{name} {tokens[position]}')")
        raise Miss(f"{path.name}: unbalanced braces")

    try:
        if tokens[0] != "library":
            raise Miss(f"{path.name}: no library group")
        position = tokens.index("{") + 1
        library = group("library", [tokens[2].strip('"')])
    except IndexError:
        raise Miss(f"{path.name}: ends inside a group")
    cells = [node for node in library["groups"] if node["type"] == "cell" and node["args"] == ["caf"]]
    if len(cells) != 1:
        raise Miss(f"{path.name}: expected one cell caf")
    return library, cells[0]


def liberty_pins(cell):
    pins = {}
    supplies = {}
    for node in cell["groups"]:
        if node["type"] == "pin":
            pins[node["args"][0]] = node
        elif node["type"] == "bus":
            for bit in node["groups"]:
                if bit["type"] == "pin":
                    pins[bit["args"][0]] = bit
        elif node["type"] == "pg_pin":
            supplies[node["args"][0]] = node["attributes"].get("pg_type", "")
    return pins, supplies


def table_values(node):
    numbers = []
    for row in node["attributes"].get("values", []):
        numbers += [float(value) for value in row.split(",")]
    if not numbers:
        raise Miss(f"table {node['type']} has no values")
    return numbers


def table_at_load(node, load):
    values = table_values(node)
    if "index_2" in node["attributes"]:
        raise Miss(f"table {node['type']} has two axes")
    if "index_1" not in node["attributes"]:
        return max(values)
    index = [float(value) for value in node["attributes"]["index_1"][0].split(",")]
    if not index[0] <= load <= index[-1]:
        raise Miss(f"load {load} lies outside the table {index[0]}..{index[-1]}")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    raise Miss("table index is not increasing")


def arcs(pin, kind, related="clk"):
    return [node for node in pin["groups"]
            if node["type"] == "timing" and node["attributes"].get("timing_type") == kind
            and node["attributes"].get("related_pin") == related]


# ------------------------------------------------------------------------------
# SDC read-back
# ------------------------------------------------------------------------------

# The SDC is evaluated by a Tcl interpreter in which each constraint command
# only records its arguments. An unknown command stops the read.
SDC_STUBS = r"""
proc get_ports {args} { return [list ports [lindex $args end]] }
proc get_clocks {args} { return [list clocks [lindex $args end]] }
proc all_inputs {args} { return [list ports *] }
proc all_outputs {args} { return [list ports *] }
proc all_clocks {args} { return [list clocks *] }
foreach command {all_registers get_pins get_cells get_nets} {
    proc $command {args} [format {return [list %s $args]} $command]
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
                 set_load set_driving_cell set_input_transition set_timing_derate
                 set_max_transition set_max_capacitance set_max_fanout
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing group_path} {
    proc $command {args} [format {lappend ::recorded [list %s $args]} $command]
}
"""


def read_sdc(path, corner, ports):
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::recorded {}")
    interpreter.eval(SDC_STUBS)
    interpreter.eval(f"set ::caf_corner {corner}")
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise Miss(f"{path.name} at {corner}: {error}")
    arrival = {clock: float(interpreter.eval(f"set ::caf_arrival({clock})")) for clock in ("clk", "ring_clk")}
    calls = []
    for index in range(int(interpreter.eval("llength $::recorded"))):
        command = interpreter.eval(f"lindex $::recorded {index} 0")
        count = int(interpreter.eval(f"llength [lindex $::recorded {index} 1]"))
        words = [interpreter.eval(f"lindex $::recorded {index} 1 {word}") for word in range(count)]
        calls.append((command, words))

    def resolve(words):
        kind, *patterns = interpreter.splitlist(words)
        if kind != "ports":
            return set()
        names = set()
        for pattern in interpreter.splitlist(patterns[0]) if patterns else []:
            escaped = pattern.replace("[", "[[]")
            matched = {port for port in ports if fnmatch.fnmatchcase(port, escaped)}
            if not matched:
                raise Miss(f"{path.name}: {pattern} matches no port")
            names |= matched
        return names

    sdc = {"arrival": arrival, "period": {}, "uncertainty": {}, "load": {}, "delay": {}}
    for command, words in calls:
        options, values = {}, []
        iterator = iter(words)
        for word in iterator:
            if word in ("-name", "-period", "-clock", "-lib_cell", "-pin"):
                options[word] = next(iterator)
            elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
                options[word] = True
            else:
                values.append(word)
        if command == "create_clock":
            sdc["period"][options["-name"]] = float(options["-period"])
        elif command == "set_clock_uncertainty":
            clock = interpreter.splitlist(values[1])[1]
            side = "setup" if "-setup" in options else "hold"
            sdc["uncertainty"][(clock, side)] = float(values[0])
        elif command == "set_load":
            for port in resolve(values[1]):
                sdc["load"][port] = float(values[0])
        elif command in ("set_input_delay", "set_output_delay"):
            kind = "input" if command == "set_input_delay" else "output"
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for port in resolve(values[1]):
                for side in sides:
                    sdc["delay"][(port, kind, side)] = (options.get("-clock"), float(values[0]))
    return sdc


def budget(sdc, port, kind, side):
    """The external delay counted from the clock's mean arrival, as the chip sees it."""
    key = (port, kind, side)
    if key not in sdc["delay"]:
        raise Miss(f"no {side} {kind} delay on {port}")
    clock, value = sdc["delay"][key]
    mean = sdc["arrival"][clock]
    return clock, (value - mean if kind == "input" else value + mean)


def matching(ports, patterns):
    return sorted(port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_ports(views, pin_order, lef, netlist_bits, liberty):
    expected = bits_to_buses(netlist_bits)
    sources = {"LEF": bits_to_buses({name: pin["direction"] for name, pin in lef["pins"].items()
                                     if pin["use"] not in ("power", "ground")})}
    for mode, corner in MODELS:
        pins, _ = liberty_pins(liberty[(mode, corner)][1])
        sources[f"Liberty {mode} {corner}"] = bits_to_buses({name: node["attributes"].get("direction")
                                                             for name, node in pins.items()})
    order_bits = {name: expected.get(re.sub(r"\[\d+\]$", "", name), ("?",))[0]
                  for _, _, names in pin_order for name in names}
    listed = [name for _, _, names in pin_order for name in names]
    sources["pin order"] = bits_to_buses(order_bits)
    counts = {"LEF": sum(1 for pin in lef["pins"].values() if pin["use"] not in ("power", "ground")),
              "pin order": len(listed)}
    for mode, corner in MODELS:
        counts[f"Liberty {mode} {corner}"] = sum(1 for name in liberty_pins(liberty[(mode, corner)][1])[0])
    for label, ports in sources.items():
        differ = [f"{port}: {width_text(expected[port]) if port in expected else 'absent'} in netlist, "
                  f"{width_text(ports[port]) if port in ports else 'absent'} here"
                  for port in sorted(set(expected) | set(ports)) if expected.get(port) != ports.get(port)]
        if label == "pin order" and len(listed) != len(set(listed)):
            differ.append("a pin is listed twice")
        report(f"ports, {label}", not differ,
               f"{len(ports)} ports, {counts[label]} pins"
               + ("" if not differ else ": " + "; ".join(differ[:4])))


def check_edges(pin_order, lef):
    width, height = lef["size"]
    wrong_edge, wrong_layer, wrong_order, missing = [], [], [], []
    for edge, part, names in pin_order:
        along = []
        for name in names:
            pin = lef["pins"].get(name)
            if not pin or not pin["shapes"]:
                missing.append(name)
                continue
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {EDGE_LAYER[edge]}:
                wrong_layer.append(f"{name} on {','.join(sorted(layers))}")
            x1 = min(box[0] for _, box in pin["shapes"])
            y1 = min(box[1] for _, box in pin["shapes"])
            x2 = max(box[2] for _, box in pin["shapes"])
            y2 = max(box[3] for _, box in pin["shapes"])
            touches = {"west": abs(x1) < 1e-6, "east": abs(x2 - width) < 1e-6,
                       "south": abs(y1) < 1e-6, "north": abs(y2 - height) < 1e-6}
            if not touches[edge] or sum(touches.values()) != 1:
                wrong_edge.append(f"{name} not on the {edge} edge alone")
            along.append(-(y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2)
        if any(later <= earlier for earlier, later in zip(along, along[1:])):
            wrong_order.append(f"{edge} {part}")
    report("pin edges", not wrong_edge and not missing,
           f"{sum(len(names) for _, _, names in pin_order)} pins"
           + "".join(f": {text}" for text in (wrong_edge + [f"{name} not in the LEF" for name in missing])[:4]))
    report("pin layers", not wrong_layer,
           "west and east Metal3, north and south Metal2" + "".join(f": {text}" for text in wrong_layer[:4]))
    report("pin order", not wrong_order,
           "north to south, west to east" + "".join(f": {text} out of order" for text in wrong_order))


def check_lef_layers(lef, text):
    width, height = lef["size"]
    supply_faults = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            supply_faults.append(f"{name} is no {use} pin with shapes")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            supply_faults.append(f"{name} on {','.join(sorted(layers))}")
    others = [name for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground") and name not in SUPPLIES]
    supply_faults += [f"{name} is an unexpected supply pin" for name in others]
    straps = sorted(box for layer, box in lef["pins"].get("VDD", {"shapes": []})["shapes"] if layer == SUPPLY_LAYER)
    pitch = f", VDD {len(straps)} shapes" if straps else ""
    report("supply pins", not supply_faults, f"VDD and VSS on {SUPPLY_LAYER}{pitch}"
           + "".join(f": {text}" for text in supply_faults[:4]))

    covered = {layer for layer, box in lef["obs"]
               if box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height}
    absent = [layer for layer in OBS_LAYERS if layer not in covered]
    report("obstructions", not absent,
           f"{OBS_LAYERS[0]} to {OBS_LAYERS[-1]} over the outline"
           + ("" if not absent else ": not covered " + ",".join(absent)))

    used = [layer for layer in CHIP_LAYERS if re.search(rf"\bLAYER\s+{layer}\b", text)]
    report("TopMetal2 free", not used, "no shape on " + " or ".join(CHIP_LAYERS)
           + ("" if not used else ": found on " + ",".join(used)))


def check_sdc(path, ports):
    text = path.read_text()
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = [word for word in HELPER_WORDS if re.search(rf"(^|[\s\[;]){re.escape(word)}\b", line.split("#")[0])]
        if words:
            found.append(f"line {number} has {' and '.join(words)}")
    header = re.search(r"^# Generated by scripts/write_handoff_sdc\.tcl from the layout whose\n# 6_final\.odb has the SHA-256 prefix [0-9a-f]{16}\.$", text, re.M)
    report(f"SDC {path.name} alone", not found and bool(header),
           "no source, helper or driving cell; generator named"
           + ("" if header else ": no generator line") + "".join(f": {text}" for text in found[:3]))
    return {corner: read_sdc(path, corner, ports) for corner in CORNERS}


def check_budgets(sdc, ports):
    west = matching(ports, WEST_INPUTS)
    east_out = matching(ports, EAST_OUTPUTS)
    east_in = matching(ports, EAST_INPUTS)
    for corner in CORNERS:
        constraints = sdc[corner]
        faults = []
        if constraints["period"].get("clk") != PERIOD:
            faults.append(f"clk period {constraints['period'].get('clk')}")
        for side, value in (("setup", SETUP_MARGIN), ("hold", HOLD_MARGIN)):
            if constraints["uncertainty"].get(("clk", side)) != value:
                faults.append(f"clk {side} uncertainty {constraints['uncertainty'].get(('clk', side))}")
        for group, kind, maximum in ((west, "input", WEST_INPUT), (east_out, "output", EAST_OUTPUT),
                                     (east_in, "input", EAST_INPUT)):
            for port in group:
                for side, value in (("max", maximum), ("min", MINIMUM_DELAY)):
                    clock, read = budget(constraints, port, kind, side)
                    if clock != "clk" or abs(read - value) > 0.0005:
                        faults.append(f"{port} {side} {kind} {read:.3f} on {clock}")
        arrival = constraints["arrival"]["clk"]
        report(f"SDC budgets {corner}", not faults,
               f"clk arrival {arrival:.3f}, west {WEST_INPUT}, east {EAST_OUTPUT}, period {PERIOD}"
               + "".join(f": {text}" for text in faults[:4]))


# Margins of each model at its own corner. Times count from the clock edge
# at the block's clk pin, where the model's arcs start. An external register
# clocked at the mean arrival M launches and captures the pin data, so:
#   input setup   = T - Us - (M + Din_max) - setup
#   input hold    = (M + Din_min) - hold - Uh
#   output setup  = (T + M - Dout_max - Us) - clock_to_output_max
#   output hold   = clock_to_output_min - (M - Dout_min) - Uh
# with setup and hold the worst rise or fall constraint of the pin, and the
# clock-to-output read at the SDC's load on the pin.
def check_margins(liberty, sdc, ports):
    groups = {"west inputs": matching(ports, WEST_INPUTS), "east inputs": matching(ports, EAST_INPUTS),
              "east outputs": matching(ports, EAST_OUTPUTS)}
    for corner in CORNERS:
        library, cell = liberty[("func", corner)]
        pins, _ = liberty_pins(cell)
        constraints = sdc[corner]
        period = constraints["period"]["clk"]
        setup_margin = constraints["uncertainty"][("clk", "setup")]
        hold_margin = constraints["uncertainty"][("clk", "hold")]
        mean = constraints["arrival"]["clk"]
        clock_pin = pins.get("clk")
        latency = {kind: [max(table_values(node)) for timing in arcs(clock_pin, kind, None)
                          for node in timing["groups"] if node["type"] in ("cell_rise", "cell_fall")]
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")} if clock_pin else {}
        if latency and all(latency.values()):
            print(f"{'clock latency ' + corner:<28} clk tree path {min(latency['min_clock_tree_path']):.3f} "
                  f"to {max(latency['max_clock_tree_path']):.3f} ns in the model, mean arrival {mean:.3f} ns")
        for label, names in groups.items():
            worst = {"setup": (None, None), "hold": (None, None)}
            faults = []
            for port in names:
                pin = pins.get(port)
                if pin is None:
                    faults.append(f"{port} not in the model")
                    continue
                try:
                    if label.endswith("inputs"):
                        _, delay_max = budget(constraints, port, "input", "max")
                        _, delay_min = budget(constraints, port, "input", "min")
                        setups = [max(table_values(node)) for timing in arcs(pin, "setup_rising")
                                  for node in timing["groups"] if node["type"].endswith("_constraint")]
                        holds = [max(table_values(node)) for timing in arcs(pin, "hold_rising")
                                 for node in timing["groups"] if node["type"].endswith("_constraint")]
                        if not setups or not holds:
                            raise Miss(f"{port} has no setup or hold arc on clk")
                        margin = {"setup": period - setup_margin - (mean + delay_max) - max(setups),
                                  "hold": (mean + delay_min) - max(holds) - hold_margin}
                    else:
                        _, delay_max = budget(constraints, port, "output", "max")
                        _, delay_min = budget(constraints, port, "output", "min")
                        load = constraints["load"].get(port)
                        if load is None:
                            raise Miss(f"{port} has no load in the SDC")
                        # The tables are indexed by the whole net's capacitance,
                        # the pin's own (the net inside the block) included.
                        load += float(pin["attributes"].get("capacitance", 0.0))
                        delays = [table_at_load(node, load) for timing in arcs(pin, "rising_edge")
                                  for node in timing["groups"] if node["type"] in ("cell_rise", "cell_fall")]
                        if not delays:
                            raise Miss(f"{port} has no clock-to-output arc from clk")
                        margin = {"setup": (period + mean - delay_max - setup_margin) - max(delays),
                                  "hold": min(delays) - (mean - delay_min) - hold_margin}
                except Miss as error:
                    faults.append(str(error))
                    continue
                for side, value in margin.items():
                    if worst[side][0] is None or value < worst[side][0]:
                        worst[side] = (value, port)
            for side in ("setup", "hold"):
                value, port = worst[side]
                ok = not faults and value is not None and value >= 0
                detail = (f"worst {value:+.3f} ns at {port}, {len(names)} pins" if value is not None else "no pins")
                detail += "".join(f": {text}" for text in faults[:3])
                report(f"{label} {side} {corner}", ok, detail)


# The model of each mode and corner is timed by sta in a wrapper under the
# hand-off SDC, as the chip would time it, and compared port by port with the
# block's own slacks on the routed database, its parasitics and the same SDC.
# A positive difference (model slack above the block's) is optimism.
def check_against_block(views, work):
    model_sets = {}
    for mode, corner in MODELS:
        label = f"model vs block {mode} {corner}"
        try:
            block = read_slacks(views / f"port_slacks_{mode}_{corner}.txt")
            model = model_slacks(views / f"caf_{mode}_{corner}.lib", views / "caf.v", views / f"caf_{mode}.sdc",
                                 mode, corner, Path(work) / f"{mode}_{corner}")
        except (TimingError, OSError) as error:
            report(label, False, str(error))
            continue
        model_sets[(mode, corner)] = model
        rows, block_only, model_only = compare(block, model)
        if not rows:
            report(label, False, "no check on both sides")
            continue
        high = max(rows)
        low = min(rows)
        optimistic = [row for row in rows if row[0] > TOLERANCE]
        detail = (f"{len(rows)} checks, most optimistic {high[0] * 1000:+.2f} ps at {' '.join(high[1])}, "
                  f"most pessimistic {low[0] * 1000:+.2f} ps at {' '.join(low[1])}")
        if optimistic:
            detail += f": {len(optimistic)} optimistic by more than {TOLERANCE * 1000:.0f} ps"
        if block_only:
            detail += f": no model arc for {' '.join(block_only[0])} and {len(block_only) - 1} more"
        if model_only:
            detail += f": no block path for {' '.join(model_only[0])} and {len(model_only) - 1} more"
        report(label, not optimistic and not block_only and not model_only, detail)
    return model_sets


# Margins of the shift models against the shift budgets, as sta reads them
# under the hand-off shift SDC with scan_en and test_mode free. As for the
# functional models, the delay arcs are taken without the chip's derates.
# The derated figure is printed beside the worst hold.
def check_shift_margins(views, model_sets, work):
    for corner in CORNERS:
        derated = model_sets.get(("shift", corner))
        try:
            model = model_slacks(views / f"caf_shift_{corner}.lib", views / "caf.v", views / "caf_shift.sdc",
                                 "shift", corner, Path(work) / f"shift_{corner}", derate=False)
        except (TimingError, OSError) as error:
            report(f"shift margins {corner}", False, str(error))
            continue
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                entries = [(value[1], key) for key, value in model.items()
                           if value[0] == direction and key[2] == check]
                label = f"shift {direction}s {check} {corner}"
                if not entries:
                    report(label, False, "no checks")
                    continue
                worst = min(entries)
                detail = f"worst {worst[0]:+.3f} ns at {worst[1][0]} on {worst[1][1]}, {len(entries)} checks"
                if derated and check == "hold":
                    low = min((value[1], key) for key, value in derated.items()
                              if value[0] == direction and key[2] == check)
                    detail += f" ({low[0]:+.3f} ns at {low[1][0]} with the SDC's derates)"
                report(label, worst[0] >= 0, detail)


def check_shift_arcs(liberty):
    for corner in CORNERS:
        pins, _ = liberty_pins(liberty[("shift", corner)][1])
        absent = []
        for port, clocks in SHIFT_ARCS.items():
            for clock in clocks:
                for kind in ("setup_rising", "hold_rising"):
                    if port not in pins or not arcs(pins[port], kind, clock):
                        absent.append(f"{port} {kind} on {clock}")
        report(f"shift arcs {corner}", not absent,
               "scan_en, test_mode, rst_n and ring_rst_n have setup and hold arcs"
               + "".join(f": no {text}" for text in absent[:4]))


# ------------------------------------------------------------------------------
# Physical netlist
# ------------------------------------------------------------------------------

def device_masters():
    """{subcircuit: holds devices} from the kit's CDL"""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Miss("PDK_ROOT is not set, so the kit's CDL cannot be read")
    masters = {}
    for relative in KIT_CDL:
        path = Path(root) / relative
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0].upper() == ".SUBCKT":
                name, devices = words[1], False
            elif words[0].upper() == ".ENDS" and name:
                masters[name] = devices
                name = None
            elif name and words[0][0].upper() in "MDRCQX":
                devices = True
    if not masters:
        raise Miss("no subcircuit in the kit's CDL")
    return masters


def read_instances(path):
    """{instance: (master, {pin: net})} of module caf"""
    text = path.read_text()
    match = re.search(r"^module\s+caf\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Miss(f"{path.name}: no module caf")
    instances = {}
    for statement in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", match.group(2), re.S | re.M):
        master, name, body = statement.groups()
        name = name.strip().lstrip("\\")
        if name in instances:
            raise Miss(f"{path.name}: instance {name} appears twice")
        pins = {}
        for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)", body):
            pins[pin.strip().lstrip("\\")] = net.strip()
        instances[name] = (master, pins)
    return instances, match.group(1)


def check_physical(views, netlist_bits):
    try:
        masters = device_masters()
        instances, header = read_instances(views / "caf_physical.v")
        placed = {}
        for number, line in enumerate((views / "placed_cells.txt").read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise Miss(f"placed_cells.txt:{number}: cannot read '{line}'")
            placed[re.sub(r"\\(.)", r"\1", words[0])] = (words[1], words[2])
    except (Miss, OSError) as error:
        report("physical netlist", False, str(error))
        return
    unknown = sorted({master for master, _ in placed.values() if master not in masters})
    expected = {name: master for name, (master, status) in placed.items() if masters.get(master)}
    left_out = {name: master for name, (master, status) in placed.items() if master in masters and not masters[master]}
    unplaced = [name for name, (master, status) in placed.items() if status not in ("PLACED", "FIRM", "LOCKED")]
    found = {name: master for name, (master, _) in instances.items()}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    unpowered = []
    for name, (master, pins) in instances.items():
        supplies = {pin.rstrip("!"): net for pin, net in pins.items() if pin.rstrip("!") in SUPPLY_NETS}
        if set(supplies.values()) != {"VDD", "VSS"} or any(net != SUPPLY_NETS[pin] for pin, net in supplies.items()):
            unpowered.append(name)
    ports = {word.strip() for word in header.split(",")}
    logical = {re.sub(r"\[\d+\]$", "", bit) for bit in netlist_bits}
    port_faults = sorted(ports ^ (logical | {"VDD", "VSS"}))
    diodes = sum(1 for master in found.values() if "antenna" in master)
    faults = ([f"{name} ({expected[name]}) is missing" for name in missing[:2]]
              + [f"{name} ({found[name]}) is not a device cell of the database" for name in extra[:2]]
              + [f"{name} is {found[name]}, {expected[name]} in the database" for name in wrong[:2]]
              + [f"{name} lacks VDD or VSS" for name in unpowered[:2]]
              + [f"port {name} differs from the logical netlist" for name in port_faults[:2]]
              + [f"{master} is not in the kit's CDL" for master in unknown[:2]]
              + [f"{name} is not placed" for name in unplaced[:2]])
    report("physical netlist", not faults,
           f"{len(found)} instances, {diodes} antenna diodes, {len(left_out)} cells without devices left out"
           + (f": {len(missing)} missing, {len(extra)} extra, {len(wrong)} other masters, {len(unpowered)} without "
              f"supplies" if faults else "") + "".join(f": {text}" for text in faults[:4]))


def check_spares(views):
    """The spare list against the placed cells and both netlists"""
    try:
        listed = {}
        for number, line in enumerate((views / "caf_spares.txt").read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                raise Miss(f"caf_spares.txt:{number}: cannot read '{line}'")
            listed[words[0]] = words[1]
            float(words[2]), float(words[3])
        placed = {}
        for line in (views / "placed_cells.txt").read_text().splitlines():
            words = line.split()
            if line.startswith("#") or not words[0].startswith("spare_"):
                continue
            placed[words[0]] = (words[1], words[2])
        physical, _ = read_instances(views / "caf_physical.v")
        logical, _ = read_instances(views / "caf.v")
    except (Miss, OSError, ValueError) as error:
        report("spare list", False, str(error))
        return
    faults = []
    if not listed:
        faults.append("no spare cell is listed")
    faults += [f"{name} is not in the list" for name in sorted(set(placed) - set(listed))[:2]]
    faults += [f"{name} is not a spare cell of the database" for name in sorted(set(listed) - set(placed))[:2]]
    for name, master in sorted(listed.items()):
        if name in placed and placed[name] != (master, "FIRM"):
            faults.append(f"{name} is {' '.join(placed[name])} in the database, {master} FIRM listed")
        for netlist, label in ((physical, "caf_physical.v"), (logical, "caf.v")):
            if netlist.get(name, (None,))[0] != master:
                faults.append(f"{name} ({master}) is not in {label}")
    groups = {name.split("_")[1] for name in listed}
    report("spare list", not faults,
           f"{len(listed)} cells in {len(groups)} groups, fixed, in both netlists"
           if not faults else f"{len(faults)} faults: " + "; ".join(faults[:4]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    arguments = parser.parse_args()
    views = arguments.views

    try:
        pin_order = read_pin_order(views / "caf.pins")
        lef_text = (views / "caf.lef").read_text()
        lef = read_lef(views / "caf.lef")
        netlist_bits = read_netlist(views / "caf.v")
        liberty = {(mode, corner): read_liberty(views / f"caf_{mode}_{corner}.lib") for mode, corner in MODELS}
    except (Miss, OSError, ValueError, IndexError) as error:
        report("views read", False, str(error))
        return 1

    ports = sorted(netlist_bits)
    check_ports(views, pin_order, lef, netlist_bits, liberty)
    check_edges(pin_order, lef)
    check_lef_layers(lef, lef_text)

    for mode, corner in MODELS:
        _, supplies = liberty_pins(liberty[(mode, corner)][1])
        expected = {"VDD": "primary_power", "VSS": "primary_ground"}
        report(f"supply pins, Liberty {mode} {corner}", supplies == expected,
               ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "no pg_pin")

    sdc = {}
    for mode in ("func", "shift"):
        try:
            sdc[mode] = check_sdc(views / f"caf_{mode}.sdc", ports)
        except (Miss, OSError, ValueError, KeyError) as error:
            report(f"SDC caf_{mode}.sdc read", False, str(error))
    if "func" in sdc:
        try:
            check_budgets(sdc["func"], ports)
            check_margins(liberty, sdc["func"], ports)
        except (Miss, KeyError, ValueError) as error:
            report("budgets and margins", False, str(error))
    else:
        report("budgets and margins", False, "the func SDC did not read")

    check_shift_arcs(liberty)
    with tempfile.TemporaryDirectory(prefix="check_views_") as work:
        model_sets = check_against_block(views, work)
        check_shift_margins(views, model_sets, work)
    check_physical(views, netlist_bits)
    check_spares(views)

    failed = results.count(False)
    print(f"check_views: {len(results) - failed} of {len(results)} checks pass"
          + ("" if not failed else f", {failed} MISS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
