"""Functional ECO of release 1.2 on release 1.1's routed database.

The change moves register resets from one reset tree to another, gives a register another
register's data input, turns plain flops into scan flops on the chains of their clock, and gives
registers a clock leaf of their own, as eco/eco2.changes lists. New cells are placed with every
start cell locked, only nets whose pins changed are routed again, and a database is written after
each step.

Run inside OpenROAD: openroad -python -exit -no_init flow/eco_reset_scan.py
"""

import os
import re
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
CHANGES = env["ECO_CHANGES"]
PREFIX = env.get("ECO_PREFIX", "eco2")
MAX_FANOUT = int(env.get("ECO_MAX_FANOUT", "8"))
FANOUT_BUFFER = env.get("ECO_FANOUT_BUFFER", "sg13g2_buf_4")
SCAN_ENABLE = env["SCAN_ENABLE"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
REGISTER = re.compile(r"^sg13g2_s?df")

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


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


def plain(name):
    return name.replace("\\", "")


instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def registers(pattern):
    expression = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
    matched = [inst for name, inst in sorted(instances.items())
               if expression.match(name) and REGISTER.match(inst.getMaster().getName())]
    if not matched:
        fail(f"{pattern} matches no register")
    return matched


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


def root(net):
    while True:
        source = driver(net)
        if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
            return net
        net = source.getInst().findITerm("A").getNet()


def copies(net):
    result = [net]
    for candidate in result:
        for iterm in loads(candidate):
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                out = [i for i in inst.getITerms() if i.isOutputSignal()][0].getNet()
                if out is not None:
                    result.append(out)
    return result


def nearest_copy(net, point, room=1):
    best = None
    for candidate in copies(root(net)):
        if any(bterm.getIoType() == "OUTPUT" for bterm in candidate.getBTerms()):
            continue
        if len(loads(candidate)) + room > MAX_FANOUT:
            continue
        source = driver(candidate)
        where = location(source.getInst()) if source is not None else point
        if best is None or distance(where, point) < best[0]:
            best = (distance(where, point), candidate)
    if best is None:
        fail(f"no copy of {net.getName()} with room for {room} more loads")
    return best[1]


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


counter = {"cell": 0, "net": 0}
added = []
removed = []


def new_net(hint):
    counter["net"] += 1
    return odb.dbNet_create(block, f"{PREFIX}_{hint}_{counter['net']}")


def new_instance(master_name, name=None, point=None):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if name is None:
        counter["cell"] += 1
        name = f"{PREFIX}_cell_{counter['cell']}"
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"could not create {name}")
    if point is not None:
        inst.setLocation(*point)
    added.append(inst.getName())
    return inst


# Changes

changes = defaultdict(list)
for number, line in enumerate(Path(CHANGES).read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] not in ("reset", "data", "scan", "leaf", "hold") or len(words) < 2:
        fail(f"{CHANGES}:{number}: cannot read '{line}'")
    changes[words[0]].append(words[1:])


def one(name):
    if name not in instances:
        fail(f"no cell {name}")
    return instances[name]


# Cells that drive nothing already, which the sweep leaves alone. A gate whose only load is an
# antenna diode stays too: repair_antennas names its diodes by count, and a gap in the names made it
# create a diode under a name in use and crash.
def idle(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs and all(iterm.getNet() is None or (not loads(iterm.getNet()) and not iterm.getNet().getBTerms())
                           for iterm in outputs)


idle_at_start = {inst.getName() for inst in block.getInsts() if idle(inst)}

tcl("remove_fillers")
tcl("set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_LAYER_ADJUSTMENT)")
tcl("global_route -start_incremental")


def snapshot():
    state = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
        state[net.getName()] = tuple(sorted(pins + [(bterm.getName(), "") for bterm in net.getBTerms()]))
    return state


before = snapshot()

# Resets: each group hangs on a new branch of its reference register's reset root

moved_resets = defaultdict(list)
for pattern, reference in changes["reset"]:
    target = root(pin_net(one(reference), "RESET_B"))
    for inst in registers(pattern):
        if root(pin_net(inst, "RESET_B")) == target:
            fail(f"{inst.getName()} is on {target.getName()} already")
        moved_resets[target.getName()].append(inst)

for target_name, group in moved_resets.items():
    target = block.findNet(target_name)
    points = [location(inst) for inst in group]
    middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    branch = new_net("reset")
    buffer = new_instance(FANOUT_BUFFER, point=middle)
    connect(buffer, "A", nearest_copy(target, middle))
    connect(buffer, "X", branch)
    for inst in group:
        connect(inst, "RESET_B", branch)
    print(f"eco: {len(group)} resets join {target_name} through {branch.getName()}")

# Data inputs that take the inverse of another register

for name, function, source in changes["data"]:
    if function != "not":
        fail(f"data {name}: only 'not' is known, not '{function}'")
    inst, other = one(name), one(source)
    inverter = new_instance("sg13g2_inv_1", point=location(inst))
    out = new_net("data")
    inverter.findITerm("A").connect(nearest_copy(pin_net(other, "Q"), location(inst)))
    inverter.findITerm("Y").connect(out)
    connect(inst, "D", out)
    print(f"eco: {name}/D takes the inverse of {source}/Q")

# Plain flops to scan flops. The scan flop is wider, so it cannot always take the plain flop's site
# without moving, and the synchronisers move to their new leaf anyway: each plain flop is removed,
# and a new cell with the same nets and the suffix _scan starts at its place.

scan_cells = []
for names in changes["scan"]:
    for name in names:
        old = one(name)
        master = old.getMaster().getName()
        if not master.startswith("sg13g2_df"):
            fail(f"{name} is a {master}, not a plain flop")
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in old.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
        point = old.getLocation()
        db_name = old.getName() + "_scan"
        removed.append((old.getName(), master))
        odb.dbInst_destroy(old)
        new = new_instance("sg13g2_s" + master[len("sg13g2_"):], db_name, point)
        for pin, net in nets.items():
            new.findITerm(pin).connect(net)
        instances[name] = new
        scan_cells.append(new)
        print(f"eco: {name} is now a {new.getMaster().getName()}")

# Clock leaves of their own, beside the leaf the registers leave. The new buffer and its registers
# start at the old leaf's buffer, so that the branch above gains a load but no wire: a long branch
# would delay every leaf under it, and hold at their registers with it.

for names in changes["leaf"]:
    group = [one(name) for name in names]
    old_leaf = pin_net(group[0], "CLK")
    if any(pin_net(inst, "CLK") != old_leaf for inst in group):
        fail(f"{names} are not on one clock leaf")
    leaf_buffer = driver(old_leaf).getInst()
    branch = leaf_buffer.findITerm("A").getNet()
    if len(loads(branch)) + 1 > MAX_FANOUT:
        fail(f"{branch.getName()} has no room for another leaf")
    beside = leaf_buffer.getLocation()
    buffer = new_instance(leaf_buffer.getMaster().getName(), point=beside)
    for inst in group:
        inst.setLocation(*beside)
    leaf = new_net("clock")
    buffer.findITerm("A").connect(branch)
    buffer.findITerm("X").connect(leaf)
    for inst in group:
        connect(inst, "CLK", leaf)
    print(f"eco: {', '.join(names)} leave {old_leaf.getName()} for {leaf.getName()} under {branch.getName()}")

# Scan chains as they stand: from each scan_in through the SCD pins to the scan_out buffer


def scan_loads(net):
    return [iterm.getInst() for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD"]


def follow(net, seen):
    # Hold buffers can sit between two links
    found = scan_loads(net)
    for iterm in loads(net):
        inst = iterm.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            found += follow(inst.findITerm("X").getNet(), seen)
    return found


chains = []
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    seen = set()
    while True:
        following = follow(net, seen)
        if len(following) != 1:
            break
        chain.append(following[0])
        net = following[0].findITerm("Q").getNet()
    if not chain:
        fail(f"scan_in[{index}] reaches no scan flop")
    chains.append(chain)
    index += 1
print("eco: chains of " + ", ".join(str(len(chain)) for chain in chains) + " flops")


def clock_source(inst):
    net = pin_net(inst, "CLK")
    inversions = 0
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None, 0
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            return cell.getName(), inversions
        if master.startswith("sg13g2_inv"):
            inversions += 1
        pin = cell.findITerm("CLK") or cell.findITerm("A")
        if pin is None or pin.getNet() is None:
            return None, 0
        net = pin.getNet()
    return None, 0


chain_source = [clock_source(chain[0])[0] for chain in chains]

# Each new scan flop goes to the shortest chain of its clock, ahead of the rising-edge flop nearest
# to it, so that no chain ends on it and the chains of a clock stay within one flop of each other
for inst in scan_cells:
    source, inversions = clock_source(inst)
    mine = [number for number, name in enumerate(chain_source) if name == source]
    if source is None or not mine:
        fail(f"{inst.getName()} is clocked from {source}, which has no chain")
    number = min(mine, key=lambda n: (len(chains[n]), n))
    chain = chains[number]
    here = location(inst)
    candidates = [position for position, flop in enumerate(chain)
                  if clock_source(flop)[1] % 2 == inversions % 2]
    position = min(candidates, key=lambda p: distance(location(chain[p]), here))
    after = chain[position]
    link = after.findITerm("SCD").getNet()
    connect(inst, "SCD", link)
    connect(inst, "SCE", nearest_copy(pin_net(after, "SCE"), here))
    connect(after, "SCD", pin_net(inst, "Q"))
    chain.insert(position, inst)
    print(f"eco: {inst.getName()} joins chain {number} ahead of {after.getName()}, now {len(chain)} flops")

# Delay cells in front of register pins whose hold margin the edits took

for name, pin, master in changes["hold"]:
    inst = one(name)
    delay = new_instance(master, point=location(inst))
    out = new_net("hold")
    delay.findITerm("A").connect(pin_net(inst, pin))
    delay.findITerm("X").connect(out)
    connect(inst, pin, out)
    print(f"eco: {master} in front of {name}/{pin}")

# New nets past the fanout limit get a buffer per group of nearby loads, level by level


def split_groups(sinks):
    groups = [sinks]
    while any(len(group) > MAX_FANOUT for group in groups):
        group = max(groups, key=len)
        groups.remove(group)
        points = [location(i.getInst()) for i in group]
        axis = 0 if max(p[0] for p in points) - min(p[0] for p in points) >= \
            max(p[1] for p in points) - min(p[1] for p in points) else 1
        group = sorted(group, key=lambda i: location(i.getInst())[axis])
        half = len(group) // 2
        groups += [group[:half], group[half:]]
    return groups


buffered = 0
for net in [net for net in block.getNets() if net.getName().startswith(PREFIX + "_")]:
    while len(loads(net)) > MAX_FANOUT:
        for group in split_groups(loads(net)):
            points = [location(i.getInst()) for i in group]
            buffer = new_instance(FANOUT_BUFFER, point=(sum(p[0] for p in points) // len(points),
                                                        sum(p[1] for p in points) // len(points)))
            out = new_net("fanout")
            for iterm in group:
                iterm.disconnect()
                iterm.connect(out)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(out)
            buffered += 1
print(f"eco: {buffered} buffers on new nets past {MAX_FANOUT} loads")

# Dead gates: no load and no port on any output

while True:
    dead = [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not REGISTER.match(inst.getMaster().getName())
            and inst.getName() not in idle_at_start and idle(inst)]
    if not dead:
        break
    for inst in dead:
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        if inst.getName() in added:
            added.remove(inst.getName())
        odb.dbInst_destroy(inst)
        for net in nets:
            if not net.isSpecial() and net.getITermCount() == 0 and net.getBTermCount() == 0:
                odb.dbNet_destroy(net)
print(f"eco: {len(removed) - len(scan_cells)} dead cells removed")

# New cells start at the middle of their nets, clock pins aside

added_cells = [block.findInst(name) for name in added]
scan_names = {inst.getName() for inst in scan_cells}
for _ in range(4):
    for inst in added_cells:
        if inst.getName() in scan_names:
            continue
        points = [location(other.getInst()) for iterm in inst.getITerms()
                  if iterm.getNet() is not None and not iterm.getNet().isSpecial()
                  and iterm.getMTerm().getName() != "CLK"
                  for other in iterm.getNet().getITerms() if other.getInst().getName() != inst.getName()]
        if points:
            inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst in added_cells:
    inst.setPlacementStatus("PLACED")
tcl("global_connect")

after = snapshot()
touched = {name for name in after if before.get(name) != after[name]}
report = ECO_DIR / "cones"
report.mkdir(parents=True, exist_ok=True)
(report / "added.txt").write_text("".join(f"{i.getName()} {i.getMaster().getName()}\n" for i in added_cells))
(report / "removed.txt").write_text("".join(f"{name} {master}\n" for name, master in removed))
step_db("cones")

# Legalise the new cells alone. From here on the steps are those of flow/eco_functional.py, which
# stays as release 1.1 made it.

new_names = set(added)
locked = [inst for inst in block.getInsts()
          if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED"]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("strict {DPL-} { check_placement -verbose }")
placed_dir = ECO_DIR / "place"
placed_dir.mkdir(parents=True, exist_ok=True)
(placed_dir / "added.txt").write_text("".join(
    f"{name} {block.findInst(name).getMaster().getName()} "
    f"{location(block.findInst(name))[0] / unit:.2f} {location(block.findInst(name))[1] / unit:.2f}\n"
    for name in added))
with open(placed_dir / "scan_chains.txt", "w") as chains_file:
    for number, chain in enumerate(chains):
        chains_file.write(f"chain {number} {chain_source[number].split('.')[0]} {len(chain)} "
                          f"{chain[0].getName()} {chain[-1].getName()}\n")
step_db("place")

# Only nets whose pins changed lose their wires

rerouted = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    rerouted.append(name)
(ECO_DIR / "route").mkdir(parents=True, exist_ok=True)
(placed_dir / "rerouted_nets.txt").write_text("\n".join(rerouted) + "\n")
print(f"eco: {len(rerouted)} nets to route")
tcl("global_route -end_incremental")
tcl("detailed_route -output_drc $::env(ECO_DIR)/route/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) "
    "-or_seed 1 -verbose 1")
step_db("route")

# Antennas on the detailed wires, then fillers

rounds = 0
while int(tcl("check_antennas")) and rounds < int(env["ECO_ANTENNA_ROUNDS"]):
    rounds += 1
    tcl(f"repair_antennas -iterations 1 -ratio_margin {env['ECO_ANTENNA_MARGIN']}")
    tcl("detailed_route -output_drc $::env(ECO_DIR)/route/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) "
        "-or_seed 1 -verbose 1")
left = int(tcl(f"check_antennas -report_file {ECO_DIR}/route/antenna.rpt"))
tcl("filler_placement $::env(FILL_CELLS)")
tcl("global_connect")
tcl("check_supplies")
tcl("strict {DPL-} { check_placement -verbose }")

step_db("eco")
summary = step_times + [
    f"cells added {len(added)}",
    f"cells removed {len(removed)}",
    f"plain flops replaced by scan flops {len(scan_cells)}",
    f"nets rerouted {len(rerouted)}",
    "chains " + " ".join(str(len(chain)) for chain in chains),
    f"antenna rounds {rounds}, nets left over the ratio {left}",
]
(ECO_DIR / "eco" / "eco.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
if left:
    fail(f"{left} nets over the antenna ratio")
