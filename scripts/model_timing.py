#!/usr/bin/env python3
# ==============================================================================
# model_timing.py : port slacks of a timing model, and their comparison
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
STA     = ("sta", "-exit", "-no_splash")


class TimingError(Exception):
    pass


# ------------------------------------------------------------------------------
# Wrapper netlist
# ------------------------------------------------------------------------------

def write_wrapper(netlist, path):
    """A top module caf_chip with the ports of caf, each wired to one instance of it."""
    text = Path(netlist).read_text()
    match = re.search(r"^module\s+caf\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise TimingError(f"{netlist}: no module caf")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M)
    if not ports:
        raise TimingError(f"{netlist}: module caf declares no ports")
    lines = ["module caf_chip (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append("  caf u_caf (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Slack files
# ------------------------------------------------------------------------------

def read_slacks(path):
    """{(port, clock, check, edge): (direction, slack, arrival)}"""
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# port direction clock check edge"):
        raise TimingError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 7 or words[3] not in ("setup", "hold") or words[4] not in ("rise", "fall"):
            raise TimingError(f"{path}:{number}: cannot read '{line}'")
        port, direction, clock, check, edge = words[:5]
        slacks[(port, clock, check, edge)] = (direction, float(words[5]), float(words[6]))
    if not slacks:
        raise TimingError(f"{path}: no slacks")
    return slacks


def model_slacks(model, netlist, sdc, mode, corner, work, derate=True):
    """Runs sta on the model in a wrapper, under the SDC, and returns its slacks."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "caf_chip.v"
    write_wrapper(netlist, wrapper)
    stem = f"model_{mode}_{corner}" + ("" if derate else "_nominal")
    out = work / f"{stem}.txt"
    log = work / f"{stem}.log"
    environment = dict(os.environ, CAF_TIMING_STEP="model", CAF_MODE=mode, CAF_CORNER=corner,
                       CAF_MODEL=str(model), CAF_WRAPPER=str(wrapper), CAF_SDC=str(sdc),
                       CAF_TIMING_FILE=str(out), CAF_NO_DERATE="0" if derate else "1")
    if out.exists():
        out.unlink()
    try:
        result = subprocess.run(STA + (str(SCRIPTS / "port_timing.tcl"),), env=environment,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TimingError(f"sta on {Path(model).name}: {error}")
    log.write_text(result.stdout + result.stderr)
    alarms = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"^(Error|Warning)|.*\[(ERROR|WARNING)", line)]
    if result.returncode != 0 or alarms or not out.exists():
        raise TimingError(f"sta on {Path(model).name} ({mode}, {corner}) failed: "
                          + (alarms[0] if alarms else f"exit {result.returncode}, see {log}"))
    return read_slacks(out)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(block, model):
    """Rows (optimism, key) with optimism = model slack - block slack, in ns,
    and the keys that one side has and the other lacks."""
    rows = [(model[key][1] - block[key][1], key) for key in sorted(set(block) & set(model))]
    return rows, sorted(set(block) - set(model)), sorted(set(model) - set(block))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    work = arguments.work or tempfile.mkdtemp(prefix="model_timing_")
    try:
        slacks = model_slacks(arguments.model, arguments.netlist, arguments.sdc,
                              arguments.mode, arguments.corner, work)
    except TimingError as error:
        print(f"model_timing: {error}")
        return 1
    print(f"model_timing: {len(slacks)} slacks in {work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
