#!/usr/bin/env python3
"""Spare-cell groups of release 1.3, placed by a greedy cover of each clock region's sinks.

Run inside OpenROAD: openroad -python -exit -no_init scripts/spare_plan.py --odb ... --out ...
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import numpy
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_sinks import REGIONS, clock_sinks  # noqa: E402



def fail(message):
    print(f"ERROR spare_plan: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--mix", required=True, help="the group's cells, one 'cell MASTER COUNT' a line")
parser.add_argument("--reach-um", type=float, required=True,
                    help="Manhattan distance from a sink to the group centre that covers it")
parser.add_argument("--grid-um", type=float, default=10.0)
parser.add_argument("--window-um", type=float, default=12.0)
parser.add_argument("--room", type=float, default=3.0,
                    help="free sites a candidate needs within its window, as a multiple of the group's width")
parser.add_argument("--reuse", action="append", default=[],
                    help="a start cell that joins the nearest group as one of its spares")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# Group mix and width in sites

mix = []
for number, line in enumerate(open(args.mix), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] != "cell" or len(words) != 3:
        fail(f"{args.mix}:{number}: cannot read '{line.strip()}'")
    if db.findMaster(words[1]) is None:
        fail(f"{args.mix}:{number}: no master {words[1]}")
    mix.append((words[1], int(words[2])))
site_width = block.getRows()[0].getSite().getWidth()
group_sites = sum(db.findMaster(name).getWidth() // site_width * count for name, count in mix)

# Clock region of every register and bank pin

sinks = {region: [(x, y) for _, _, x, y in points] for region, points in clock_sinks(block, REGIONS).items()}
for region in REGIONS:
    if not sinks[region]:
        fail(f"no sinks found for {region}")

# Free sites: the fillers' sites, counted in a coarse grid of grid_um tiles, and the runs of them in
# each row that are wide enough for the group's widest cell, which sits at a candidate's place

grid = args.grid_um
widest = max(db.findMaster(name).getWidth() for name, _ in mix)
free = defaultdict(int)
spans = defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_fill"):
        box = inst.getBBox()
        sites = inst.getMaster().getWidth() // site_width
        free[(int(box.xMin() / unit // grid), int(box.yMin() / unit // grid))] += sites
        spans[box.yMin()].append((box.xMin(), box.xMax(), box.yMax()))

starts = {}
for y, pieces in spans.items():
    pieces.sort()
    low, high, top = pieces[0]
    for piece in pieces[1:] + [(None, None, None)]:
        if piece[0] is not None and piece[0] == high:
            high = piece[1]
            continue
        if high - low >= widest:
            x, row_y = (low + widest / 2) / unit, (y + top) / 2 / unit
            starts.setdefault((int(x // grid), int(row_y // grid)), (x, row_y))
        if piece[0] is not None:
            low, high, top = piece

reach_tiles = int(args.window_um // grid)
candidates = []
for (tx, ty), point in sorted(starts.items()):
    room = sum(free.get((tx + dx, ty + dy), 0) for dx in range(-reach_tiles, reach_tiles + 1)
               for dy in range(-reach_tiles, reach_tiles + 1))
    if room >= args.room * group_sites:
        candidates.append(point)
if not candidates:
    fail("no candidate place has room for a group")

# Greedy cover of each region: the candidate that covers the most uncovered sinks, until none is left


sink_points = {region: numpy.array(sinks[region]) for region in REGIONS}
candidate_points = numpy.array(candidates)
groups = []
for region in REGIONS:
    points = sink_points[region]
    cover = (numpy.abs(points[:, None, 0] - candidate_points[None, :, 0])
             + numpy.abs(points[:, None, 1] - candidate_points[None, :, 1])) <= args.reach_um
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        score = cover[uncovered].sum(axis=0)
        best = int(score.argmax())
        if score[best] == 0:
            fail(f"{int(uncovered.sum())} sinks of {region} lie beyond every candidate")
        uncovered &= ~cover[:, best]
        chosen.append(best)

    # A group whose sinks all lie within reach of the others is dropped, latest first
    for best in list(reversed(chosen)):
        others = [index for index in chosen if index != best]
        if others and cover[:, others].any(axis=1)[cover[:, best]].all():
            chosen.remove(best)
    for best in chosen:
        groups.append((region, tuple(candidate_points[best]), int(cover[:, best].sum())))

# Reused start cells join the nearest group

reuse = []
for name in args.reuse:
    inst = block.findInst(name)
    if inst is None:
        fail(f"no cell {name} to reuse")
    box = inst.getBBox()
    point = ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)
    number = min(range(len(groups)), key=lambda index: abs(groups[index][1][0] - point[0]) + abs(groups[index][1][1] - point[1]))
    reuse.append((name, number))

with open(args.out, "w") as out:
    out.write("# Spare-cell groups of release 1.3, written by scripts/spare_plan.py from release 1.2's final\n")
    out.write(f"# database (make eco3-plan): a greedy cover of each clock region's registers and bank pins\n")
    out.write(f"# within {args.reach_um:g} um (Manhattan) of a group centre. Do not edit by hand.\n")
    for name, count in mix:
        out.write(f"cell {name} {count}\n")
    for number, (region, (x, y), count) in enumerate(groups):
        out.write(f"group g{number:03d} {region} {x:.2f} {y:.2f}  # reaches {count} sinks\n")
    for name, number in reuse:
        out.write(f"reuse {name} g{number:03d}\n")
counts = {region: sum(1 for group in groups if group[0] == region) for region in REGIONS}
print(f"spare_plan: {len(groups)} groups (" + ", ".join(f"{region} {count}" for region, count in counts.items())
      + f"), {group_sites} sites a group, sinks " + ", ".join(f"{region} {len(sinks[region])}" for region in REGIONS))
