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
parser.add_argument("--replay", action="append", default=[],
                    help="an earlier ECO's list of added cells: its registers' places are counted against the spares")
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


# Nets that a spare flip-flop of a region can join, each with room under the fanout limit: the
# clock leaves that drive the region's registers, marked gated where a clock gate lies above them,
# the resets of those registers by the net at their root, and the copies of scan_en


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def upstream(net):
    """The cells above a net up to the first that is not a buffer, inverter or clock gate, and the
    net at the top."""
    cells = []
    while True:
        source = driver(net)
        if source is None:
            return cells, net
        master = source.getInst().getMaster().getName()
        if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_dlygate")):
            return cells, net
        cells.append(master)
        inputs = [iterm for iterm in source.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs or inputs[0].getNet() is None:
            return cells, net
        net = inputs[0].getNet()


def kind_of(pin, net):
    cells, top = upstream(net)
    if pin == "CLK":
        return "gated leaf" if any("gcp" in cell for cell in cells) else "free leaf"
    if pin == "SCE":
        return "scan_en"
    return f"reset {top.getName()}"


sinks = clock_sinks(block, REGIONS)
joinable = {region: {} for region in REGIONS}
for region, points in sinks.items():
    for kind, name, _, _ in points:
        if kind != "register":
            continue
        inst = block.findInst(name)
        for pin in ("CLK", "RESET_B", "SCE"):
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if net is None or net.getName() in joinable[region] or driver(net) is None:
                continue
            if driver(net).getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            loads = [load for load in net.getITerms() if load.isInputSignal()]
            if len(loads) < MAX_FANOUT:
                joinable[region][net.getName()] = (kind_of(pin, net), len(loads),
                                                   [center(load.getInst()) for load in loads])


def nearest(region, point):
    best = {}
    for name, (kind, count, places) in joinable[region].items():
        reach = min(distance(point, place) for place in places)
        if kind not in best or reach < best[kind][0]:
            best[kind] = (reach, name, count)
    return best


rows = []
flop_of = {}
for group, region, inst in spares:
    if inst.getMaster().getName().startswith(REGISTER_PREFIXES):
        flop_of.setdefault(group, center(inst))
for group, region, inst in spares:
    x, y = center(inst)
    master = inst.getMaster().getName()
    row = [group, region, inst.getName(), master, f"{x:.2f}", f"{y:.2f}",
           f"{distance((x, y), flop_of[group]):.1f}" if group in flop_of else "-"]
    if master.startswith(REGISTER_PREFIXES):
        for kind, (reach, name, count) in sorted(nearest(region, (x, y)).items()):
            row.append(f"{kind}: {name} ({count} loads, {reach:.1f} um)")
    rows.append(row)

with open(args.out, "w") as out:
    out.write(f"# Spare cells of {args.odb}, written by scripts/spare_table.py\n")
    out.write("# group, region, cell, master, x and y (um), distance from the group's flip-flop (um); for a flip-flop\n"
              "# the nearest net of each kind with a load free: free and gated clock leaves, scan_en, resets by root\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
reused = {inst.getName() for group, region, inst in spares if not inst.getName().startswith("spare_")}
spread = max(float(row[6]) for row in rows if row[6] != "-" and row[2] not in reused)
print(f"SPARE TABLE: {len(rows)} spares in {len(groups)} groups, each within {spread:.1f} um of its group's "
      f"flip-flops, reused start cells aside ({', '.join(sorted(reused)) or 'none'})")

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
depth = {region: sorted(sum(1 for flop in flops[region] if distance((x, y), flop) <= args.reach_um)
                        for _, _, x, y in sinks[region]) for region in REGIONS}
for region in REGIONS:
    counts = depth[region]
    print(f"SPARE REACH {region}: {len(sinks[region])} sinks, {len(flops[region])} spare flip-flops, "
          f"farthest sink {worst[region]:.1f} um; spare flip-flops within reach of a sink: "
          f"least {counts[0]}, median {counts[len(counts) // 2]}, "
          f"{sum(1 for count in counts if count < 3)} sinks with fewer than 3")

# Places where releases 1.1 and 1.2 added registers, against the spares within reach there
cells_by_master = {}
for group, region, inst in spares:
    if group not in args.leave_out:
        cells_by_master.setdefault(inst.getMaster().getName(), []).append((region, center(inst)))
for path in args.replay:
    for line in open(path):
        words = line.split()
        if len(words) < 4 or not words[1].startswith(REGISTER_PREFIXES):
            continue
        name, point = words[0].replace("\\", ""), (float(words[2]), float(words[3]))
        region = "sclk_a" if "_a" in name.split(".")[0] or "port_a" in name else "sclk_b"
        near = {master: sum(1 for where, place in places if distance(point, place) <= args.reach_um
                            and (where == region or not master.startswith(REGISTER_PREFIXES)))
                for master, places in cells_by_master.items()}
        print(f"SPARE REPLAY {path}: {name} ({region}) has within reach "
              + ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(near.items())))
for reach, region, kind, name in sorted(beyond, reverse=True)[:10]:
    print(f"  {region} {kind} {name} at {reach:.1f} um")
if beyond:
    print(f"SPARE REACH FAIL: {len(beyond)} sinks lie beyond {args.reach_um:g} um of a spare flip-flop of their region")
    sys.exit(1)
print(f"SPARE REACH PASS: every sink within {args.reach_um:g} um; {len(rows)} spares in {args.out}")
