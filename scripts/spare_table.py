#!/usr/bin/env python3
"""Table of release 1.3's spare cells, and the reach of the spare flip-flops.

Run inside OpenROAD: openroad -python -exit -no_init scripts/spare_table.py --odb ... --out ...
"""

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_sinks import REGIONS, REGISTER_PREFIXES, clock_sinks  # noqa: E402

MAX_FANOUT = 8


def fail(message):
    print(f"SPARE REACH ERROR: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--spares", required=True, help="the ECO's list: group, region, cell, master")
parser.add_argument("--reach-um", type=float, required=True)
parser.add_argument("--leave-out", action="append", default=[], help="a group to leave out of the reach")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None:
    fail(f"cannot read {args.odb}")
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

groups = {}
for line in open(args.groups):
    words = line.split("#")[0].split()
    if words and words[0] == "group":
        groups[words[1]] = words[2]
spares = []
for number, line in enumerate(open(args.spares), 1):
    words = line.split()
    if len(words) != 4 or words[0] not in groups or words[1] != groups[words[0]]:
        fail(f"{args.spares}:{number}: cannot read '{line.strip()}'")
    inst = block.findInst(words[2])
    if inst is None or inst.getMaster().getName() != words[3]:
        fail(f"{words[2]} ({words[3]}) is not in the database")
    spares.append((words[0], words[1], inst))
missing = sorted(set(groups) - {group for group, _, _ in spares})
if missing:
    fail(f"groups without spares: {' '.join(missing)}")
for name in args.leave_out:
    if name not in groups:
        fail(f"no group {name} to leave out")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Nets that a spare flip-flop of a region can join: the clock leaves that drive the region's
# registers and the resets of those registers, each with room under the fanout limit

sinks = clock_sinks(block, REGIONS)
joinable = {region: {"CLK": {}, "RESET_B": {}} for region in REGIONS}
for region, points in sinks.items():
    for kind, name, _, _ in points:
        if kind != "register":
            continue
        inst = block.findInst(name)
        for pin in ("CLK", "RESET_B"):
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if net is None or net.getName() in joinable[region][pin]:
                continue
            loads = [load for load in net.getITerms() if load.isInputSignal()]
            if len(loads) < MAX_FANOUT:
                joinable[region][pin][net.getName()] = (len(loads), [center(load.getInst()) for load in loads])


def nearest(region, pin, point):
    best = None
    for name, (count, places) in joinable[region][pin].items():
        reach = min(distance(point, place) for place in places)
        if best is None or reach < best[0]:
            best = (reach, name, count)
    return best


rows = []
for group, region, inst in spares:
    x, y = center(inst)
    master = inst.getMaster().getName()
    row = [group, region, inst.getName(), master, f"{x:.2f}", f"{y:.2f}"]
    if master.startswith(REGISTER_PREFIXES):
        for pin in ("CLK", "RESET_B"):
            found = nearest(region, pin, (x, y))
            row += [f"{found[1]} ({found[2]} loads, {found[0]:.1f} um)"] if found else ["none with room"]
    rows.append(row)

with open(args.out, "w") as out:
    out.write(f"# Spare cells of {args.odb}, written by scripts/spare_table.py\n")
    out.write("# group region cell master x_um y_um [clock leaf with room] [reset net with room]\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

# Reach: every register and bank pin within reach of a spare flip-flop of its region

flops = {region: [center(inst) for group, spare_region, inst in spares
                  if spare_region == region and group not in args.leave_out
                  and inst.getMaster().getName().startswith(REGISTER_PREFIXES)] for region in REGIONS}
beyond = []
worst = {}
for region, points in sinks.items():
    if not points or not flops[region]:
        fail(f"{region} has {len(points)} sinks and {len(flops[region])} spare flip-flops")
    for kind, name, x, y in points:
        reach = min(distance((x, y), flop) for flop in flops[region])
        worst[region] = max(worst.get(region, 0.0), reach)
        if reach > args.reach_um:
            beyond.append((reach, region, kind, name))
for region in REGIONS:
    print(f"SPARE REACH {region}: {len(sinks[region])} sinks, {len(flops[region])} spare flip-flops, "
          f"farthest sink {worst[region]:.1f} um")
for reach, region, kind, name in sorted(beyond, reverse=True)[:10]:
    print(f"  {region} {kind} {name} at {reach:.1f} um")
if beyond:
    print(f"SPARE REACH FAIL: {len(beyond)} sinks lie beyond {args.reach_um:g} um of a spare flip-flop of their region")
    sys.exit(1)
print(f"SPARE REACH PASS: every sink within {args.reach_um:g} um; {len(rows)} spares in {args.out}")
