"""Spare-cell groups placed and tied on the clock-tree database, ahead of routing."""

import os
import sys
import time
from pathlib import Path

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from spare_plan import Sites, plan_groups, read_mix  # noqa: E402
from spare_sinks import center, clock_sinks  # noqa: E402

env = os.environ
stage_dir = Path(env["STAGE_DIR"])
started = time.monotonic()

tech = Tech()
design = Design(tech)


# A Tcl error stops the stage, since evalTclString would print it and go on
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::spares_result")
    result = design.evalTclString("set ::spares_result")
    if status.strip() != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


def fail(message):
    print(f"ERROR spares: {message}")
    sys.exit(1)


tcl("source $::env(FLOW_DIR)/common.tcl")
tcl("read_stage cts")
tcl("read_constraints $::env(SDC_FUNC)")
db = openroad.get_db()
block = openroad.get_db_block()
unit = block.getDbUnitsPerMicron()

# Clock regions, their sinks and the cells of a group
try:
    sinks = clock_sinks(design)
    mix = read_mix(db, env["SPARE_MIX"])
except (RuntimeError, ValueError) as error:
    fail(str(error))
for region, points in sinks.items():
    if not points:
        fail(f"no registers or bank pins found for {region}")
tie_master_name, tie_pin = env["TIE_LO"].split()
tie_master = db.findMaster(tie_master_name)
if tie_master is None:
    fail(f"no master {tie_master_name}")

# Boxes that the floorplan kept free for spares are released
reserved = set()
with open(f"{env['BUILD_DIR']}/floorplan/spare_reserve.txt") as listing:
    for line in listing:
        reserved.add(tuple(int(value) for value in line.split()))
released = 0
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) in reserved:
        odb.dbBlockage_destroy(blockage)
        released += 1
if not reserved or released != len(reserved):
    fail(f"released {released} of the {len(reserved)} boxes that the floorplan kept for spares")

# Free sites. Spares stay out of hard and partial blockages (the pin-edge strip), as the placer
# did; the soft ones over the mid channel and column gaps take them, since the lower banks' pins
# face the channel.
keep_out = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
sites = Sites(block, keep_out)
site_width = sites.site_width
group_sites = sum(db.findMaster(name).getWidth() // site_width * count for name, count in mix)
widest = max(db.findMaster(name).getWidth() for name, _ in mix)

try:
    planned = plan_groups(sites, sinks, group_sites, widest, float(env["SPARE_PLAN_REACH_UM"]),
                          room=float(env["SPARE_ROOM"]))
except ValueError as error:
    fail(str(error))
groups = {f"g{number:03d}": (region, (round(x * unit), round(y * unit)), count)
          for number, (region, (x, y), count) in enumerate(planned)}

# Every design cell is locked, so that legalisation moves the spares alone
start = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
         for inst in block.getInsts()}
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")

search = int(float(env["SPARE_SEARCH_UM"]) * unit)


def find_sites(point, count):
    best = None
    for index, row in enumerate(sites.rows):
        box = row.getBBox()
        dy = abs(box.yMin() + sites.row_height // 2 - point[1])
        if dy > search or (best is not None and dy >= best[0]):
            continue
        low = max(0, (point[0] - search - box.xMin()) // site_width)
        high = min(row.getSiteCount() - count, (point[0] + search - box.xMin()) // site_width)
        run = 0
        for site in range(low, high + count):
            run = run + 1 if sites.free[index][site] else 0
            if run >= count:
                first = site - count + 1
                cost = abs(box.xMin() + first * site_width + count * site_width // 2 - point[0]) + dy
                if best is None or cost < best[0]:
                    best = (cost, index, first)
    return best


added = []


def place(master, name, point):
    count = master.getWidth() // site_width
    found = find_sites(point, count)
    if found is None:
        fail(f"no {count} free sites within {env['SPARE_SEARCH_UM']} um of {name}'s group centre")
    _, index, first = found
    row = sites.rows[index]
    sites.free[index][first:first + count] = bytes(count)
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"could not create {name}")
    inst.setOrient(row.getOrient())
    inst.setLocation(row.getBBox().xMin() + first * site_width, row.getBBox().yMin())
    inst.setPlacementStatus("PLACED")
    added.append(inst)
    return inst


# Groups: the widest cells of every group first, so that each flip-flop takes the run of sites
# that the plan found at its group's centre before smaller cells of a neighbouring group split it
spares = []
for master_name, count in sorted(mix, key=lambda item: -db.findMaster(item[0]).getWidth()):
    master = db.findMaster(master_name)
    short = master_name.replace("sg13g2_", "")
    for group, (region, point, _) in groups.items():
        for copy in range(count):
            spares.append((group, region, place(master, f"spare_{group}_{short}_{copy}", point)))

# Ties of each group, up to the fanout limit each. A diode has no output and keeps its pin free
# for the net that a later change gives it.
tie_fanout = int(env["SPARE_TIE_FANOUT"])
ties = []
for group, (region, point, _) in groups.items():
    pins = [iterm for spare_group, _, inst in spares if spare_group == group
            if any(pin.isOutputSignal() for pin in inst.getITerms())
            for iterm in inst.getITerms() if iterm.isInputSignal()]
    for number, first in enumerate(range(0, len(pins), tie_fanout)):
        tie = place(tie_master, f"spare_{group}_tie_{number}", point)
        net = odb.dbNet_create(block, f"spare_{group}_low_{number}")
        tie.findITerm(tie_pin).connect(net)
        for iterm in pins[first:first + tie_fanout]:
            iterm.connect(net)
        ties.append(tie)

# Legalise the new cells, then release the design cells
tcl("detailed_placement")
tcl("strict {DPL-} { check_placement -verbose }")
for inst in block.getInsts():
    name = inst.getName()
    if name in start:
        inst.setPlacementStatus(start[name][2])
moved = sorted(name for name, (location, orient, _) in start.items()
               if (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != (location, orient))
if moved:
    fail(f"{len(moved)} design cells moved, e.g. {moved[0]}")
tcl("global_connect")
tcl("check_supplies")

# Reach of the placed flip-flops, so that a plan that misses fails before routing
reach = float(env["SPARE_REACH_UM"])
farthest = {}
for region, points in sinks.items():
    flops = [center(inst.getBBox(), unit) for _, spare_region, inst in spares
             if spare_region == region and inst.getMaster().isSequential()]
    farthest[region] = max(min(abs(x - flop[0]) + abs(y - flop[1]) for flop in flops) for _, _, x, y in points)
    if farthest[region] > reach:
        fail(f"a sink of {region} lies {farthest[region]:.1f} um from the nearest spare flip-flop of its region")

# Lists for the checks
with open(stage_dir / "groups.txt", "w") as out:
    out.write("# group, region, centre x and y (um), registers and bank pins within "
              f"{env['SPARE_PLAN_REACH_UM']} um\n")
    for group, (region, (x, y), count) in groups.items():
        out.write(f"group {group} {region} {x / unit:.2f} {y / unit:.2f} {count}\n")
(stage_dir / "spare_cells.txt").write_text("".join(
    f"{group} {region} {inst.getName()} {inst.getMaster().getName()}\n" for group, region, inst in spares))
(stage_dir / "off_chain.txt").write_text("".join(
    f"{inst.getName()} {inst.getMaster().getName()}\n" for inst in sorted(added, key=lambda inst: inst.getName())))

# Logic cells: ties, diodes and banks aside
logic = sum(1 for name in start
            if not block.findInst(name).getMaster().isBlock()
            and not block.findInst(name).getMaster().getName().startswith(("sg13g2_tie", "sg13g2_antenna")))
diodes = sum(1 for _, _, inst in spares if not any(pin.isOutputSignal() for pin in inst.getITerms()))
counts = {region: sum(1 for group in groups.values() if group[0] == region) for region in sinks}
summary = [
    f"groups {len(groups)} (" + ", ".join(f"{region} {count}" for region, count in counts.items()) + ")",
    "sinks " + ", ".join(f"{region} {len(points)}" for region, points in sinks.items()),
    f"spares {len(spares) - diodes}, {100.0 * (len(spares) - diodes) / logic:.2f}% of {logic} logic cells; "
    f"diodes {diodes}, tie cells {len(ties)}",
    "farthest sink from a spare flip-flop of its region " + ", ".join(
        f"{region} {distance:.1f} um" for region, distance in farthest.items()),
    f"design cells moved {len(moved)}",
    f"stage {time.monotonic() - started:.0f} s",
]
(stage_dir / "summary.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
tcl("write_stage")
