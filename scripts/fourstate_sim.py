#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/fourstate/difrx_fourstate_tb.sv"
CELL_MODELS = ["tb/cells/sg13g2_mux2_2.v", "tb/cells/sg13g2_slgcp_1.v"]
SRAM_MODELS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CONTROLS = ["s_axis_tready", "sa_valid", "sa_stream", "sb_valid", "sb_stream"]
DATA = ["sa_data", "sb_data"]

PASS, REJECTED, BROKEN = 0, 1, 2


def stop(message):
    print(f"FOURSTATE ERROR: {message}")
    sys.exit(BROKEN)


def source_files(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    for original, copy in replacements.items():
        if original not in files:
            stop(f"{original} is not an RTL file of design.json")
        files[files.index(original)] = copy

    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [str(sram_dir / name) for name in SRAM_MODELS] + CELL_MODELS

    # The bench comes first so that its timescale holds for every file after it
    paths = [BENCH] + models + files
    for path in paths:
        if not (ROOT / path).is_file():
            stop(f"missing file {path}")
    return paths


def strip_concurrent(path, out):
    """A copy of an RTL file without its labelled assert property and cover property statements."""
    text = (ROOT / path).read_text()
    pattern = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*(assert|cover)[ \t]+property\b", re.M)
    pieces = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text) and not (text[end] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        if end == len(text):
            stop(f"{path}: no end to the statement at offset {match.start()}")
        pieces.append(text[position:match.start()])
        position = end + 1
        count += 1
    if not count:
        return path
    pieces.append(text[position:])
    copy = out / "stripped" / Path(path).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(pieces))
    print(f"FOURSTATE NOTE: {count} concurrent assertions and covers cut from {path}")
    return str(copy)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        stop(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design's RTL file")
    parser.add_argument("--cycles", type=int, default=500, help="cycles checked in each domain")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--strip-concurrent", action="store_true",
                        help="simulate copies of the RTL without concurrent assertions and covers")
    args = parser.parse_args()

    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if not copy:
            stop(f"--replace needs RTL=COPY, got {item}")
        replacements[original] = copy

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    image = out / "difrx_fourstate.vvp"
    image.unlink(missing_ok=True)

    # Icarus parses no property operator (|->, |=>), so such checks are cut from copies of the RTL
    sources = source_files(replacements)
    if args.strip_concurrent:
        sources = [strip_concurrent(path, out) for path in sources]

    # Compile
    compile_log = out / "compile.log"
    result = run(["iverilog", "-g2012", "-o", str(image), "-s", "difrx_fourstate_tb"]
                 + sources, compile_log, args.timeout)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in result.stdout.splitlines() if re.search(r": (error|syntax error)", line)]
        print("\n".join(errors[:20]))
        stop(f"iverilog failed ({len(errors)} errors), see {compile_log}")

    # Simulate
    sim_log = out / "sim.log"
    result = run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], sim_log, args.timeout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("FOURSTATE END") for line in lines):
        print("\n".join(lines[-20:]))
        stop(f"the simulation did not reach its end, see {sim_log}")

    controls = {}
    data = {}
    for line in lines:
        if line.startswith(("UNKNOWN", "IN RESET")):
            print(line)
        match = re.fullmatch(r"CONTROL (\w+) cycles (\d+) unknown (\d+) reset_not_zero (\d+)", line)
        if match:
            controls[match[1]] = tuple(int(value) for value in match.groups()[1:])
        match = re.fullmatch(r"DATA (\w+) cycles (\d+) unknown (\d+) nonzero (\d+)", line)
        if match:
            data[match[1]] = tuple(int(value) for value in match.groups()[1:])
    if sorted(controls) != sorted(CONTROLS) or sorted(data) != sorted(DATA):
        stop(f"the summary lacks some outputs, see {sim_log}")

    # Verdict
    problems = []
    for name in CONTROLS:
        cycles, unknown, in_reset = controls[name]
        print(f"{name:14s} {cycles:5d} cycles checked  unknown in {unknown:4d}  not 0 in reset {in_reset:4d}")
        if cycles != args.cycles:
            problems.append(f"{name} checked in {cycles} cycles only")
        if unknown:
            problems.append(f"{name} unknown in {unknown} cycles")
        if in_reset:
            problems.append(f"{name} not 0 in reset in {in_reset} cycles")
    for name in DATA:
        cycles, unknown, nonzero = data[name]
        state = "known" if unknown == 0 else "UNKNOWN"
        print(f"{name:14s} {cycles:5d} cycles checked  unknown in {unknown:4d}  nonzero in {nonzero:4d}  ({state})")
        if unknown:
            problems.append(f"{name} unknown in {unknown} cycles")
        if nonzero:
            problems.append(f"{name} not 0 in {nonzero} cycles")

    if problems:
        print("FOURSTATE FAIL: " + "; ".join(problems))
        return REJECTED
    print(f"FOURSTATE PASS: every output known in {args.cycles} cycles of each domain after reset")
    return PASS


if __name__ == "__main__":
    # A crash must never read as a verdict on the design
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FOURSTATE ERROR: the check crashed")
        status = BROKEN
    sys.exit(status)
