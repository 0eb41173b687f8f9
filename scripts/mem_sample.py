#!/usr/bin/env python3
"""Run a command and sample the resident memory of its whole process tree.

Every --interval seconds the script reads /proc, finds every process below the command and sums
their resident set sizes: in total, and by label. A process's label is the first folder below
--label-dir that its command line or working folder names (a sign-off check's folder; the link and its target both count), or else
the target of the nearest 'make' that an 'xargs' started, directly or through 'sh -c' (an own check), or else
'other'. The machine's used memory (MemTotal less MemAvailable) is sampled beside it. Summed
resident sizes count shared pages once a process, so they read high, never low.

Writes OUT.csv (one row a sample: seconds, machine, tree, then label=kB pairs) and OUT.txt (each
label's peak in MiB, the tree's and the machine's peak, and the command's exit status), and exits
with the command's status. A sample that reads no process of the tree while the command runs is
an error, as is a command that cannot start.
"""
import argparse
import os
import subprocess
import sys
import time


def meminfo():
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0])
    return info["MemTotal"] - info["MemAvailable"]


def processes():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            with open(f"/proc/{pid}/status") as f:
                rss = 0
                for line in f:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                        break
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                argv = [a.decode(errors="replace") for a in f.read().split(b"\0") if a]
            try:
                cwd = os.readlink(f"/proc/{pid}/cwd")
            except OSError:
                cwd = ""
        except (OSError, ValueError, IndexError):
            continue
        table[pid] = (ppid, rss, argv, cwd)
    return table


def label_of(pid, table, label_dirs, cache):
    if pid in cache:
        return cache[pid]
    ppid, _, argv, cwd = table[pid]
    label = None
    for label_dir in label_dirs:
        for text in argv + [cwd]:
            index = text.find(label_dir)
            if index >= 0:
                rest = text[index + len(label_dir):].lstrip("/").split("/")
                if len(rest) > 1 and rest[0]:
                    label = rest[0]
                    break
        if label is not None:
            break
    if label is None and argv and os.path.basename(argv[0]) == "make" and ppid in table:
        parent = table[ppid]
        names = [os.path.basename(parent[2][0]) if parent[2] else ""]
        if names[0] == "sh" and parent[0] in table and table[parent[0]][2]:
            names.append(os.path.basename(table[parent[0]][2][0]))
        if names[-1] == "xargs":
            label = argv[-1]
    if label is None:
        label = label_of(ppid, table, label_dirs, cache) if ppid in table else "other"
    cache[pid] = label
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="prefix of OUT.csv and OUT.txt")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--label-dir", default="", help="folder whose sub-folders name the labels")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")
    label_dirs = sorted({os.path.abspath(args.label_dir), os.path.realpath(args.label_dir)}) if args.label_dir else []
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    base = meminfo()
    start = time.time()
    child = subprocess.Popen(command)
    peaks, peak_tree, peak_machine, samples, empty = {}, 0, 0, 0, 0
    with open(args.out + ".csv", "w") as csv:
        csv.write(f"# command: {' '.join(command)}\n# machine_kB is used memory less {base} kB at start\n")
        csv.write("seconds,machine_kB,tree_kB,labels\n")
        while child.poll() is None:
            table = processes()
            below = {child.pid}
            changed = True
            while changed:
                changed = False
                for pid, (ppid, _, _, _) in table.items():
                    if ppid in below and pid not in below:
                        below.add(pid)
                        changed = True
            members = [pid for pid in below if pid in table]
            if not members:
                if child.poll() is None:
                    empty += 1
                continue
            cache, sums = {}, {}
            for pid in members:
                label = label_of(pid, table, label_dirs, cache)
                sums[label] = sums.get(label, 0) + table[pid][1]
            tree = sum(sums.values())
            machine = meminfo() - base
            samples += 1
            peak_tree = max(peak_tree, tree)
            peak_machine = max(peak_machine, machine)
            for label, kb in sums.items():
                peaks[label] = max(peaks.get(label, 0), kb)
            csv.write(f"{time.time() - start:.0f},{machine},{tree},"
                      + " ".join(f"{k}={v}" for k, v in sorted(sums.items())) + "\n")
            csv.flush()
            time.sleep(args.interval)
    status = child.returncode
    with open(args.out + ".txt", "w") as txt:
        txt.write(f"command: {' '.join(command)}\n")
        txt.write(f"exit status: {status}; {time.time() - start:.0f} s; {samples} samples every {args.interval} s\n")
        txt.write(f"peak of the tree's summed resident size: {peak_tree / 1024:.0f} MiB\n")
        txt.write(f"peak of the machine's used memory over its level at start: {peak_machine / 1024:.0f} MiB\n")
        for label, kb in sorted(peaks.items(), key=lambda item: -item[1]):
            txt.write(f"{label:32s} {kb / 1024:8.0f} MiB\n")
    if samples == 0 or empty > 0:
        print(f"mem_sample: {samples} samples, {empty} read no process of the tree", file=sys.stderr)
        return status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
