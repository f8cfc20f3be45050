#!/usr/bin/env python3
# ==============================================================================
# correct_model.py : timing model arcs set to the block's port slacks
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_timing import TimingError, compare, model_slacks, read_slacks  # noqa: E402

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise TimingError("unbalanced braces in the model")


def pin_span(text, port):
    match = re.search(r'\bpin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise TimingError(f"no pin {port} in the model")
    return match.start(), group_end(text, match.start())


def timing_spans(text, start, end, clock, timing_type):
    spans = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        group_start = start + match.start()
        group_stop = group_end(text, group_start)
        body = text[group_start:group_stop]
        if (re.search(r'related_pin\s*:\s*"' + re.escape(clock) + r'"\s*;', body)
                and re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", body)):
            spans.append((group_start, group_stop))
    return spans


def shift_values(text, start, end, table, change):
    """Adds change to every value of the named table inside text[start:end]."""
    match = re.search(r"\b" + table + r"\([^)]*\)\s*\{", text[start:end])
    if not match:
        raise TimingError(f"no {table} table")
    table_start = start + match.start()
    table_stop = group_end(text, table_start)
    body = text[table_start:table_stop]
    values = re.search(r'values\(\s*("[^)]*)\)', body, re.S)
    if not values:
        raise TimingError(f"{table} has no values")

    def moved(row):
        numbers = [float(number) for number in row.group(1).split(",")]
        return '"' + ",".join(f"{number + change:.5f}" for number in numbers) + '"'

    rows = re.sub(r'"([^"]*)"', moved, values.group(1))
    body = body[:values.start(1)] + rows + body[values.end(1):]
    return text[:table_start] + body + text[table_stop:]


# ------------------------------------------------------------------------------
# Corrections
# ------------------------------------------------------------------------------

def derates(sdc):
    """The late and early cell delay derates of the SDC."""
    text = Path(sdc).read_text()
    found = {}
    for side in ("late", "early"):
        values = re.findall(r"^set_timing_derate\s+-" + side + r"\s+([0-9.]+)\s+-cell_delay\s*$", text, re.M)
        if len(values) != 1:
            raise TimingError(f"{Path(sdc).name}: expected one -{side} -cell_delay derate, found {len(values)}")
        found[side] = float(values[0])
    return found


def correct(text, block, model, factors):
    """Input checks move by the slack difference. An output's clock-to-output
    table moves by the setup difference over the late derate, which the chip's
    STA applies to the model's delay arcs, and its hold difference follows."""
    rows, block_only, model_only = compare(block, model)
    if block_only or model_only:
        raise TimingError(f"checks on one side only: block {block_only[:3]}, model {model_only[:3]}")
    optimism = {key: value for value, key in rows}
    changes = []
    outputs = {}
    for (port, clock, check, edge), value in optimism.items():
        direction = block[(port, clock, check, edge)][0]
        if direction == "input":
            start, end = pin_span(text, port)
            spans = timing_spans(text, start, end, clock, CHECK_TYPES[check])
            if len(spans) != 1:
                raise TimingError(f"{port}: {len(spans)} {check} arcs on {clock}")
            text = shift_values(text, spans[0][0], spans[0][1], f"{edge}_constraint", value)
            changes.append((value, f"{port} {check} {edge} on {clock}"))
        else:
            outputs.setdefault((port, clock, edge), {})[check] = value
    for (port, clock, edge), sides in sorted(outputs.items()):
        if "setup" not in sides:
            raise TimingError(f"{port}: no setup slack on {clock} ({edge})")
        change = sides["setup"] / factors["late"]
        start, end = pin_span(text, port)
        spans = timing_spans(text, start, end, clock, "rising_edge")
        if len(spans) != 1:
            raise TimingError(f"{port}: {len(spans)} clock-to-output arcs from {clock}")
        text = shift_values(text, spans[0][0], spans[0][1], f"cell_{edge}", change)
        changes.append((change, f"{port} clock-to-output {edge} from {clock}"))
    return text, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--block", required=True, help="port slacks of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        block = read_slacks(arguments.block)
        model = model_slacks(arguments.raw, arguments.netlist, arguments.sdc,
                             arguments.mode, arguments.corner, arguments.work)
        text, changes = correct(Path(arguments.raw).read_text(), block, model, derates(arguments.sdc))
    except (TimingError, OSError, ValueError) as error:
        print(f"correct_model: {error}")
        return 1

    largest = max(changes, key=lambda change: abs(change[0]))
    note = (f"/* Generated by scripts/correct_model.py from write_timing_model's output: {len(changes)} "
            f"arcs moved to the block's own port slacks under {Path(arguments.sdc).name} "
            f"({arguments.corner}), largest change {largest[0] * 1000:+.1f} ps at {largest[1]}. */\n")
    text = re.sub(r"^(library\s*\([^)]*\)\s*\{\n)", lambda match: match.group(1) + note, text, count=1)
    Path(arguments.out).write_text(text)

    inputs = [value for value, label in changes if "clock-to-output" not in label]
    outputs = [value for value, label in changes if "clock-to-output" in label]
    for label, values in (("input checks", inputs), ("clock-to-output", outputs)):
        if values:
            print(f"correct_model: {arguments.mode} {arguments.corner} {label}: {len(values)} arcs, "
                  f"{min(values) * 1000:+.1f} to {max(values) * 1000:+.1f} ps")
    print(f"correct_model: largest change {largest[0] * 1000:+.1f} ps at {largest[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
