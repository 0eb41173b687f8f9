"""Spare-cell groups of release 1.3 on release 1.2's routed database.

Run inside OpenROAD: openroad -python -exit -no_init flow/eco_spares.py
"""

import bisect
import os
import sys
import time
from collections import defaultdict
from pathlib import Path

import odb
import openroad
from openroad import Design, Tech

env = os.environ
DESIGN = env["DESIGN"]
ECO_DIR = Path(env["ECO_DIR"])
START_ODB = env["ECO_START_ODB"]
GROUPS = env["ECO_GROUPS"]
TIE_CELL = env.get("ECO_TIE_CELL", "sg13g2_tielo")
TIE_FANOUT = int(env.get("ECO_MAX_FANOUT", "8"))
SEARCH_UM = float(env.get("ECO_SPARE_SEARCH_UM", "40"))
FILLER_PREFIX = "sg13g2_fill"

tech = Tech()
design = Design(tech)


# A Tcl error stops the ECO, since evalTclString would print it and go on
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if status.strip() != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


def fail(message):
    print(f"ERROR eco: {message}")
    sys.exit(1)


step_times = []
step_start = [time.monotonic()]


def step_db(step):
    folder = ECO_DIR / step
    folder.mkdir(parents=True, exist_ok=True)
    tcl(f"write_db {folder}/{DESIGN}.odb")
    now = time.monotonic()
    step_times.append(f"step {step} {now - step_start[0]:.0f} s")
    step_start[0] = now
    print(f"eco: wrote {folder}/{DESIGN}.odb, {step_times[-1]}")


# Start database

tcl("source $::env(FLOW_DIR)/common.tcl")
tcl("read_libraries both")
tcl(f"read_db {START_ODB}")
tcl("set_layers")
db = openroad.get_db()
block = openroad.get_db_block()
unit = block.getDbUnitsPerMicron()

# Group list

mix, groups, reuse = [], {}, []
for number, line in enumerate(Path(GROUPS).read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "cell" and len(words) == 3:
        if db.findMaster(words[1]) is None:
            fail(f"{GROUPS}:{number}: no master {words[1]}")
        mix.append((words[1], int(words[2])))
    elif words[0] == "group" and len(words) == 5:
        groups[words[1]] = (words[2], (round(float(words[3]) * unit), round(float(words[4]) * unit)))
    elif words[0] == "reuse" and len(words) == 3:
        reuse.append((words[1], words[2]))
    else:
        fail(f"{GROUPS}:{number}: cannot read '{line}'")
if not mix or not groups:
    fail(f"{GROUPS} names no cells or no groups")
if db.findMaster(TIE_CELL) is None:
    fail(f"no master {TIE_CELL}")

# Every start cell is locked, so that nothing but the spares can move

for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().getName().startswith(FILLER_PREFIX):
        inst.setPlacementStatus("LOCKED")

# Free sites: a site is free where a filler covers it, and taken where any other cell does

# Rows are split around the banks, so a cell's row is the one at its height that spans its x.

rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
rows_at = defaultdict(list)
for index, row in enumerate(rows):
    rows_at[row.getBBox().yMin()].append(index)
row_ys = sorted(rows_at)
free = [bytearray(row.getSiteCount()) for row in rows]
for inst in block.getInsts():
    box = inst.getBBox()
    is_filler = inst.getMaster().getName().startswith(FILLER_PREFIX)
    for y in row_ys[bisect.bisect_left(row_ys, box.yMin()):bisect.bisect_left(row_ys, box.yMax())]:
        for index in rows_at[y]:
            row_box = rows[index].getBBox()
            if box.xMax() <= row_box.xMin() or box.xMin() >= row_box.xMax():
                continue
            start = max(0, (box.xMin() - row_box.xMin()) // site_width)
            end = min(rows[index].getSiteCount(), (box.xMax() - row_box.xMin() + site_width - 1) // site_width)
            for site in range(start, end):
                if not is_filler:
                    free[index][site] = 2
                elif free[index][site] == 0:
                    free[index][site] = 1


def find_sites(center, sites):
    best = None
    reach = int(SEARCH_UM * unit)
    for index, row in enumerate(rows):
        box = row.getBBox()
        dy = abs(box.yMin() + row_height // 2 - center[1])
        if dy > reach or (best is not None and dy >= best[0]):
            continue
        origin = box.xMin()
        low = max(0, (center[0] - reach - origin) // site_width)
        high = min(row.getSiteCount() - sites, (center[0] + reach - origin) // site_width)
        run = 0
        for site in range(low, high + sites):
            run = run + 1 if free[index][site] == 1 else 0
            if run >= sites:
                first = site - sites + 1
                x = origin + first * site_width
                cost = abs(x + sites * site_width // 2 - center[0]) + dy
                if best is None or cost < best[0]:
                    best = (cost, index, first)
    return best


added = []


def place(master_name, name, center):
    master = db.findMaster(master_name)
    sites = master.getWidth() // site_width
    found = find_sites(center, sites)
    if found is None:
        fail(f"no {sites} free sites within {SEARCH_UM} um of {name}'s group centre")
    _, index, first = found
    for site in range(first, first + sites):
        free[index][site] = 2
    row = rows[index]
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"could not create {name}")
    inst.setOrient(row.getOrient())
    inst.setLocation(row.getBBox().xMin() + first * site_width, row.getBBox().yMin())
    inst.setPlacementStatus("PLACED")
    added.append(inst)
    return inst


# A diode has no output, so its pin stays free for the net that a later change gives it
def inputs(inst):
    if not any(iterm.isOutputSignal() for iterm in inst.getITerms()):
        return []
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def tie(group_name, pins, center, number):
    for start in range(0, len(pins), TIE_FANOUT):
        cell = place(TIE_CELL, f"spare_{group_name}_tie_{number}", center)
        net = odb.dbNet_create(block, f"spare_{group_name}_low_{number}")
        [iterm for iterm in cell.getITerms() if iterm.isOutputSignal()][0].connect(net)
        for iterm in pins[start:start + TIE_FANOUT]:
            iterm.connect(net)
        tied_nets.append(net.getName())
        number += 1
    return number


# Fillers are taken out for routing and put back after it, as in the earlier ECOs. A gap that no
# spare enters gets the same fillers under the same names again.

start_fillers = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1])
                 for inst in block.getInsts() if inst.getMaster().getName().startswith(FILLER_PREFIX)}
tcl("remove_fillers")
if any(inst.getMaster().getName().startswith(FILLER_PREFIX) for inst in block.getInsts()):
    fail("remove_fillers left fillers in place")
tcl("set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_LAYER_ADJUSTMENT)")
tcl("global_route -start_incremental")

# Groups: every group's widest cells first, so that each flip-flop takes the run of sites that the
# plan found at its group's centre before smaller cells of a neighbouring group can split it

spares = []
tied_nets = []
cells = {group_name: [] for group_name in groups}
for master_name, count in sorted(mix, key=lambda item: -db.findMaster(item[0]).getWidth()):
    short = master_name.replace("sg13g2_", "")
    for group_name, (region, center) in groups.items():
        for copy in range(count):
            inst = place(master_name, f"spare_{group_name}_{short}_{copy}", center)
            cells[group_name].append(inst)
            spares.append((group_name, region, inst))
for group_name, (region, center) in groups.items():
    tie(group_name, [iterm for inst in cells[group_name] for iterm in inputs(inst)], center, 0)

# A reused start cell leaves its nets and is tied beside its own place

left_nets = set()
for name, group_name in reuse:
    inst = block.findInst(name)
    if inst is None or group_name not in groups:
        fail(f"cannot reuse {name} in {group_name}")
    pins = inputs(inst)
    for iterm in pins:
        if iterm.getNet() is not None:
            left_nets.add(iterm.getNet().getName())
            iterm.disconnect()
    box = inst.getBBox()
    number = sum(1 for cell in added if cell.getName().startswith(f"spare_{group_name}_tie_"))
    tie(group_name, pins, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), number)
    spares.append((group_name, groups[group_name][0], inst))

tcl("global_connect")

placed_dir = ECO_DIR / "place"
placed_dir.mkdir(parents=True, exist_ok=True)
(placed_dir / "added.txt").write_text("".join(
    f"{inst.getName()} {inst.getMaster().getName()} {inst.getBBox().xMin() / unit:.2f} {inst.getBBox().yMin() / unit:.2f}\n"
    for inst in added))
(placed_dir / "off_chain.txt").write_text("".join(
    f"{name} {master}\n" for name, master in sorted({(inst.getName(), inst.getMaster().getName())
                                                     for inst in added + [inst for _, _, inst in spares]})))
(placed_dir / "spares.txt").write_text("".join(
    f"{group_name} {region} {inst.getName()} {inst.getMaster().getName()}\n" for group_name, region, inst in spares))
tcl("strict {DPL-} { check_placement -verbose }")
step_db("place")

# Only the tie nets and the nets that a reused cell left are routed

rerouted = []
for name in sorted(set(tied_nets) | left_nets):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    rerouted.append(name)
(placed_dir / "rerouted_nets.txt").write_text("\n".join(rerouted) + "\n")
print(f"eco: {len(rerouted)} nets to route")
(ECO_DIR / "route").mkdir(parents=True, exist_ok=True)
tcl("global_route -end_incremental")
tcl("detailed_route -output_drc $::env(ECO_DIR)/route/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) "
    "-or_seed 1 -verbose 1")
step_db("route")

# Antennas on the detailed wires

rounds = 0
while int(tcl("check_antennas")) and rounds < int(env["ECO_ANTENNA_ROUNDS"]):
    rounds += 1
    tcl(f"repair_antennas -iterations 1 -ratio_margin {env['ECO_ANTENNA_MARGIN']}")
    tcl("detailed_route -output_drc $::env(ECO_DIR)/route/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) "
        "-or_seed 1 -verbose 1")
left = int(tcl(f"check_antennas -report_file {ECO_DIR}/route/antenna.rpt"))
step_db("antenna")

# Fillers in the gaps that the groups left

tcl("filler_placement $::env(FILL_CELLS)")
tcl("global_connect")
tcl("check_supplies")
tcl("strict {DPL-} { check_placement -verbose }")
for inst in block.getInsts():
    if inst.getPlacementStatus() == "LOCKED":
        inst.setPlacementStatus("PLACED")

end_fillers = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1])
               for inst in block.getInsts() if inst.getMaster().getName().startswith(FILLER_PREFIX)}
removed_fillers = sorted(name for name, where in start_fillers.items() if end_fillers.get(name) != where)
new_fillers = sorted(name for name, where in end_fillers.items() if start_fillers.get(name) != where)
(placed_dir / "removed_fillers.txt").write_text("".join(
    f"{name} {start_fillers[name][0]} {start_fillers[name][1] / unit:.2f} {start_fillers[name][2] / unit:.2f}\n"
    for name in removed_fillers))
(placed_dir / "new_fillers.txt").write_text("".join(
    f"{name} {end_fillers[name][0]} {end_fillers[name][1] / unit:.2f} {end_fillers[name][2] / unit:.2f}\n"
    for name in new_fillers))
step_db("eco")

summary = step_times + [
    f"groups {len(groups)}",
    f"cells added {len(added)} (spares {sum(1 for _, _, inst in spares if inst in added)}, "
    f"tie cells {sum(1 for inst in added if inst.getMaster().getName() == TIE_CELL)})",
    f"start cells reused as spares {len(reuse)}",
    f"fillers removed {len(removed_fillers)}, new fillers in the gaps beside the spares {len(new_fillers)}",
    f"nets routed {len(rerouted)} (tie nets {len(tied_nets)})",
    f"antenna rounds {rounds}, nets left over the ratio {left}",
]
(ECO_DIR / "eco" / "eco.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
if left:
    fail(f"{left} nets over the antenna ratio")
