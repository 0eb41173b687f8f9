#!/usr/bin/env python3
"""Run make signoff's jobs so that the peaks of the jobs running at once stay within a budget.

Each job of the table has a peak resident size (GiB, measured by scripts/mem_sample.py), the jobs
it waits for, and a shell command. A job starts once its jobs have passed and its peak fits in
what the running jobs leave of the budget, in the table's order. A job whose wait failed does not
run and counts as failed. Every few seconds the summed resident size of each job's process tree
and the machine's used memory are sampled, and the timeline goes to OUT/schedule.txt.
"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mem_sample import meminfo  # noqa: E402


def tree_sizes(roots):
    parents, sizes = {}, {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as f:
                stat = f.read()
            parents[int(name)] = int(stat[stat.rindex(")") + 2:].split()[1])
            with open(f"/proc/{name}/status") as f:
                sizes[int(name)] = next((int(line.split()[1]) for line in f if line.startswith("VmRSS:")), 0)
        except (OSError, ValueError, IndexError):
            continue
    totals = {}
    for pid in sizes:
        walk = pid
        while walk in parents and walk not in roots:
            walk = parents[walk]
        if walk in roots:
            totals[roots[walk]] = totals.get(roots[walk], 0) + sizes[pid]
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", required=True, help="table: name, peak GiB, waits (comma list or -), command")
    parser.add_argument("--budget-gib", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE, for $NAME in commands")
    args = parser.parse_args()

    values = dict(item.split("=", 1) for item in args.define)
    jobs = []
    for number, line in enumerate(open(args.jobs), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) != 4:
            sys.exit(f"{args.jobs}:{number}: cannot read '{line.strip()}'")
        name, peak, waits, command = words
        for key, value in values.items():
            command = command.replace(f"${key}", value)
        jobs.append({"name": name, "peak": float(peak), "waits": [] if waits == "-" else waits.split(","),
                     "command": command.strip(), "state": "waiting", "tree": 0})
    names = {job["name"] for job in jobs}
    for job in jobs:
        unknown = set(job["waits"]) - names
        if unknown:
            sys.exit(f"{job['name']} waits for unknown jobs: {', '.join(sorted(unknown))}")
        if job["peak"] > args.budget_gib:
            sys.exit(f"{job['name']} alone needs {job['peak']} GiB, over the budget")

    os.makedirs(args.out, exist_ok=True)
    base = meminfo()
    start = time.time()
    machine_peak = 0
    running = {}
    by_name = {job["name"]: job for job in jobs}
    while True:
        for pid, job in list(running.items()):
            status = job["process"].poll()
            if status is not None:
                job["state"] = "passed" if status == 0 else f"failed ({status})"
                job["end"] = time.time() - start
                del running[pid]
        for job in jobs:
            if job["state"] != "waiting":
                continue
            states = [by_name[wait]["state"] for wait in job["waits"]]
            if any(state.startswith(("failed", "not run")) for state in states):
                job["state"] = "not run (a job it waits for failed)"
                continue
            if not all(state == "passed" for state in states):
                continue
            if sum(other["peak"] for other in running.values()) + job["peak"] > args.budget_gib:
                continue
            log = open(os.path.join(args.out, f"{job['name']}.log"), "w")
            job["process"] = subprocess.Popen(["bash", "-c", job["command"]], stdout=log, stderr=subprocess.STDOUT)
            job["state"] = "running"
            job["begin"] = time.time() - start
            running[job["process"].pid] = job
            print(f"{time.strftime('%H:%M:%S')} start {job['name']}: {job['command']}", flush=True)
        if not running:
            for job in jobs:
                if job["state"] == "waiting":
                    job["state"] = "not run (its waits cannot be met)"
            break
        for name, size in tree_sizes({pid: job["name"] for pid, job in running.items()}).items():
            by_name[name]["tree"] = max(by_name[name]["tree"], size)
        machine_peak = max(machine_peak, meminfo() - base)
        time.sleep(args.interval)

    with open(os.path.join(args.out, "schedule.txt"), "w") as out:
        out.write(f"# budget {args.budget_gib:g} GiB; machine's used memory peaked "
                  f"{machine_peak / 1048576:.1f} GiB over its {base / 1048576:.1f} GiB at start\n")
        out.write("job                     planned  measured  start     end       state\n")
        for job in jobs:
            begin = time.strftime("%H:%M:%S", time.localtime(start + job["begin"])) if "begin" in job else "-"
            end = time.strftime("%H:%M:%S", time.localtime(start + job["end"])) if "end" in job else "-"
            out.write(f"{job['name']:22s}  {job['peak']:5.1f}   {job['tree'] / 1048576:6.1f}    "
                      f"{begin:8s}  {end:8s}  {job['state']}\n")
    print(open(os.path.join(args.out, "schedule.txt")).read())
    return 0 if all(job["state"] == "passed" for job in jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
