#!/usr/bin/env python3
"""Runs the delay simulation of both corners in shares of the offsets and sums up their logs:
stall resets (mode stall) or PORT_CTRL writes that clear the enable bit and set the reset bit
(mode ctrl)."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

PASS, FAILED, BROKEN = 0, 1, 2


def command(args, corner, share):
    src = args.src
    return ["vvp", "-n", str(args.vvp), f"+corner={corner}", f"+sdf={src / f'difrx_{corner}.sdf'}",
            f"+watch_a={src / f'watch_a_{corner}.txt'}", f"+watch_b={src / f'watch_b_{corner}.txt'}",
            f"+crossings_a={src / f'crossings_a_{corner}.txt'}", f"+crossings_b={src / f'crossings_b_{corner}.txt'}",
            f"+first_a={src / f'watch_first_a_{corner}.txt'}", f"+first_b={src / f'watch_first_b_{corner}.txt'}",
            f"+input_delay={(src / f'input_delay_{corner}.txt').read_text().strip()}", f"+case={args.case}",
            f"+share={share}", f"+shares={args.shares}", f"+limit_ns={args.limit_ns}", f"+mode={args.mode}"] + \
        [f"+{value}" for value in args.plusarg]


def run_all(args):
    """Every (corner, share) as its own vvp, at most args.jobs at once; wall time by corner, and of
    the longest simulation of each corner."""
    waiting = [(corner, share) for share in range(args.shares) for corner in args.corners]
    running = {}
    started = {}
    finished = {}
    begun = {}
    longest = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            corner, share = waiting.pop(0)
            # Icarus's notes on the macro's bus delay go to stderr, apart from the bench's lines
            log = args.out / f"{corner}_{share}.log"
            handle = log.open("w")
            errors = (args.out / f"{corner}_{share}.err").open("w")
            running[(corner, share)] = (subprocess.Popen(command(args, corner, share), stdout=handle,
                                                         stderr=errors), handle)
            started.setdefault(corner, time.time())
            begun[(corner, share)] = time.time()
        for key, (process, handle) in list(running.items()):
            if process.poll() is not None:
                handle.close()
                del running[key]
                finished[key[0]] = time.time()
                longest[key[0]] = max(longest.get(key[0], 0.0), time.time() - begun[key])
        time.sleep(2)
    return {corner: finished[corner] - started[corner] for corner in args.corners}, longest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vvp", required=True, type=Path)
    parser.add_argument("--src", required=True, type=Path)
    parser.add_argument("--case", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--shares", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--limit-ns", type=int, default=400000)
    parser.add_argument("--mode", choices=["stall", "ctrl"], default="stall")
    parser.add_argument("--plusarg", action="append", default=[], help="name=value for the bench, repeatable")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if not (args.case / "beats.hex").is_file():
        print(f"GATE RUN ERROR: no case at {args.case}")
        return BROKEN
    args.out.mkdir(parents=True, exist_ok=True)
    for old in list(args.out.glob("*.log")) + list(args.out.glob("*.err")):
        old.unlink()
    walls, longest = run_all(args)

    failures = []
    stops = {}
    outcomes = {}
    broken = []
    unit = "stops" if args.mode == "stall" else "writes"
    for corner in args.corners:
        for share in range(args.shares):
            log = args.out / f"{corner}_{share}.log"
            text = log.read_text(errors="replace")
            if not re.search(r"^GATE DELAY END \d+ failures", text, flags=re.M):
                broken.append(f"{log.name} has no end line")
            failures += [line for line in text.splitlines() if line.startswith("GATE FAIL")]
            for port, count in re.findall(rf"^SUMMARY port (\w) corner \w+ share \d+: (\d+) {unit}", text, flags=re.M):
                stops[(corner, port)] = stops.get((corner, port), 0) + int(count)
            for port in "ab":
                if not re.search(rf"^SUMMARY port {port} corner \w+ share \d+: \d+ {unit},", text, flags=re.M):
                    broken.append(f"{log.name} has no summary of port {port}")
            if args.mode == "ctrl":
                for port in "ab":
                    found = re.search(rf"^OUTCOMES port {port} corner \w+ share \d+: (\d+) same edge, (\d+) enable first, "
                                      rf"(\d+) reset first, (\d+) both later; next sample shown (\d+), either (\d+)$",
                                      text, flags=re.M)
                    if not found:
                        broken.append(f"{log.name} has no outcomes of port {port}")
                        continue
                    totals = outcomes.setdefault((corner, port), [0] * 6)
                    for index, value in enumerate(found.groups()):
                        totals[index] += int(value)

    summary = args.out / "summary.txt"
    lines = [f"{corner}: {args.shares} simulations, {walls[corner]:.0f} s wall, the longest {longest[corner]:.0f} s, "
             f"{stops.get((corner, 'a'), 0)} {unit} on port A and {stops.get((corner, 'b'), 0)} on port B"
             for corner in args.corners]
    heads = len(lines)
    for (corner, port), totals in sorted(outcomes.items()):
        lines.append(f"{corner} port {port.upper()}: synchronisers took the write at the same edge as the RTL {totals[0]} "
                     f"times, enable first {totals[1]}, reset first {totals[2]}, both one edge later {totals[3]}; the "
                     f"third edge after the capture showed the next sample whole {totals[4]} times, a word of both "
                     f"rules {totals[5]} times")
        heads += 1
    lines += failures + broken
    edges = sum(" edge " in line and "watch" not in line for line in failures)
    watch = sum("watch:" in line for line in failures)
    lines.append(f"GATE DELAY {'PASS' if not failures and not broken else 'FAIL'}: {edges} failing edges, "
                 f"{watch} watch violations, {len(failures) - edges - watch} other failures, "
                 f"{len(broken)} broken runs")
    summary.write_text("\n".join(lines) + "\n")
    for line in lines[:heads]:
        print(line)
    for line in failures[:40] + broken:
        print(line)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {summary}")
    print(lines[-1])
    if broken:
        return BROKEN
    return FAILED if failures else PASS


if __name__ == "__main__":
    sys.exit(main())
