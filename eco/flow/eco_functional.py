"""Functional ECO on a routed database.

The patched RTL is synthesised on its own, and its netlist gives the new logic of the registers
that the ECO names. We copy the fan-in cone of each of those pins into the routed database, up to
registers, ports, macros and the nets that the ECO reuses by name, sweep the gates that no longer
drive anything, place the new cells in the space of the fillers with every other cell locked,
route only the nets whose pins changed, repair antennas and fill again. A database is written
after each step.

Run inside OpenROAD: openroad -python -exit flow/eco_functional.py
"""

import math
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
NETLIST = env["ECO_NETLIST"]
CHANGES = env["ECO_CHANGES"]
PREFIX = env.get("ECO_PREFIX", "eco")
MAX_FANOUT = int(env.get("ECO_MAX_FANOUT", "8"))
FANOUT_BUFFER = env.get("ECO_FANOUT_BUFFER", "sg13g2_buf_4")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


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
    return folder


def fail(message):
    print(f"ERROR eco: {message}")
    sys.exit(1)


# Names: an escaped Verilog name keeps its brackets, which odb writes as \[ \]

def db_name(name, index=None):
    text = name.replace("[", "\\[").replace("]", "\\]")
    return text if index is None else f"{text}[{index}]"


def plain(name):
    return name.replace("\\", "")


# New netlist

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module " + DESIGN):]
        self.ports = {}
        self.cells = {}
        self.net_pins = defaultdict(list)
        identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + identifier + r")$", statement)
            if match:
                direction, high, low, name = match.groups()
                bits = [None] if high is None else range(int(low), int(high) + 1)
                for bit in bits:
                    self.ports[self.bit(name, bit)] = direction
                continue
            match = re.match(r"^(sg13g2_\w+|RM_\w+)\s+(" + identifier + r")\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                continue
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if expression:
                    pins[pin] = self.signal(expression)
            self.cells[self.unescape(name)] = (master, pins)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.net_pins[net].append((cell, pin))

    @staticmethod
    def unescape(name):
        return name[1:] if name.startswith("\\") else name

    @staticmethod
    def bit(name, index):
        return (Netlist.unescape(name), index)

    def signal(self, expression):
        expression = expression.strip()
        match = re.match(r"^(\d+)'[hb]([01])$", expression)
        if match:
            return ("'const", int(match.group(2)))
        if expression.startswith("\\"):
            return (expression[1:].strip(), None)
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", expression)
        if match:
            return (match.group(1), int(match.group(2)))
        return (expression, None)


def master_directions(master_name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    directions = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        directions[mterm.getName()] = mterm.getIoType()
    return directions


# Start database

tcl("source $::env(FLOW_DIR)/common.tcl")
tcl("read_libraries both")
tcl(f"read_db {START_ODB}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints $::env(SDC_FUNC)")
tcl("set_layers")
db = openroad.get_db()
block = openroad.get_db_block()
new_netlist = Netlist(NETLIST)
print(f"eco: new netlist {len(new_netlist.cells)} cells, {len(new_netlist.ports)} port bits")

instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Changes: registers whose pins take new logic, registers split in two, and nets reused by name

changes = {"pins": [], "split": [], "reuse": []}
for number, line in enumerate(Path(CHANGES).read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] not in changes or len(words) < 2:
        fail(f"{CHANGES}:{number}: cannot read '{line}'")
    changes[words[0]].append(words[1:])

new_registers = [name for name, (master, _) in new_netlist.cells.items()
                 if REGISTER.match(master) and name not in instances]
old_registers = [name for name, inst in instances.items() if REGISTER.match(inst.getMaster().getName())]
missing = [name for name in old_registers if name not in new_netlist.cells]
if missing:
    fail(f"{len(missing)} registers of the database are not in the new netlist: {missing[:5]}")

split = {}
for words in changes["split"]:
    if len(words) != 2 or words[0] not in instances or words[1] not in new_registers:
        fail(f"split {words}: needs a register of the database and a new register of the netlist")
    split[words[1]] = words[0]

patched_pins = []
for words in changes["pins"]:
    pattern = re.compile("^" + re.escape(words[0]).replace("\\*", ".*") + "$")
    matched = [name for name in new_netlist.cells if pattern.match(name) and name in instances]
    if not matched:
        fail(f"pins {words[0]} matches no register of both netlists")
    for name in sorted(matched):
        for pin in words[1:]:
            patched_pins.append((name, pin))

reused = {}
for words in changes["reuse"]:
    for name in words:
        net = block.findNet(db_name(name))
        if net is None:
            fail(f"reuse {name}: no such net in the database")
        reused[(name, None)] = net

print(f"eco: {len(patched_pins)} register pins take new logic, {len(new_registers)} new registers, "
      f"{len(split)} split, {len(reused)} nets reused")
for name in new_registers:
    print(f"eco: new register {name}" + (f" takes over {split[name]}" if name in split else ""))

# Cells that drive nothing already, which the sweep leaves alone
idle_at_start = set()
for inst in block.getInsts():
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if outputs and all(iterm.getNet() is None or (not loads(iterm.getNet()) and not iterm.getNet().getBTerms())
                       for iterm in outputs):
        idle_at_start.add(inst.getName())
print(f"eco: {len(idle_at_start)} cells drive nothing in the start database")

# Incremental global routing follows every edit from here on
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
counter = {"cell": 0, "net": 0}
added = []


def new_net(hint="net"):
    counter["net"] += 1
    return odb.dbNet_create(block, f"{PREFIX}_{hint}_{counter['net']}")


def new_instance(master_name, name=None):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if name is None:
        counter["cell"] += 1
        name = f"{PREFIX}_cell_{counter['cell']}"
    inst = odb.dbInst_create(block, master, db_name(name) if name in new_netlist.cells else name)
    if inst is None:
        fail(f"could not create {name}")
    added.append(inst.getName())
    return inst


# Nets that buffers copy, for picking a copy near a new load with room for it

def copies(net):
    result = [net]
    index = 0
    while index < len(result):
        for iterm in loads(result[index]):
            inst = iterm.getInst()
            if PASS_THROUGH.match(inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        result.append(out.getNet())
        index += 1
    return result


def root(net):
    while True:
        source = driver(net)
        if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
            return net
        net = [i for i in source.getInst().getITerms() if i.isInputSignal()][0].getNet()


def nearest_copy(net, point, clock=False, room=1):
    if net.getName().startswith(PREFIX + "_"):
        return net
    best = None
    for candidate in copies(root(net)):
        if candidate.getBTerms() and any(b.getIoType() == "OUTPUT" for b in candidate.getBTerms()):
            continue
        sinks = loads(candidate)
        if len(sinks) + room > MAX_FANOUT:
            continue
        if clock and not any(REGISTER.match(i.getInst().getMaster().getName()) for i in sinks):
            continue
        source = driver(candidate)
        where = location(source.getInst()) if source is not None else point
        distance = abs(where[0] - point[0]) + abs(where[1] - point[1])
        if best is None or distance < best[0]:
            best = (distance, candidate)
    if best is None:
        fail(f"no copy of {net.getName()} with room for one more load")
    return best[1]


# Registers: the new ones get their cells, a split one hands its old function to the new cell

register_cells = {}
for name in new_registers:
    master, _ = new_netlist.cells[name]
    register_cells[name] = new_instance(master, name)

q_nets = {}
for new_name, old_name in split.items():
    old = instances[old_name]
    new = register_cells[new_name]
    new.setLocation(*old.getLocation())
    old_q = pin_net(old, "Q")
    out = new_net("q")
    # The port's own buffer and the scan chain stay with the old cell, which keeps its name and
    # takes the new logic; every other load of its output follows the new cell.
    ports = [bit for bit, pins in new_netlist.net_pins.items()
             if (old_name, "Q") in pins and bit in new_netlist.ports]
    keep = []
    for bit in ports:
        bterm = block.findBTerm(db_name(*bit))
        port_net = bterm.getNet()
        buffer = driver(port_net)
        keep += [iterm for iterm in buffer.getInst().getITerms() if iterm.isInputSignal()]
    for copy in copies(old_q):
        keep += [iterm for iterm in loads(copy) if iterm.getMTerm().getName() == "SCD"]
        if buffer is None or buffer.getInst().getName() == old.getName():
            fail(f"port {bit} of {old_name} has no output buffer")
    for iterm in keep:
        iterm.disconnect()
        iterm.connect(out)
    old.findITerm("Q").disconnect()
    old.findITerm("Q").connect(out)
    # The new cell is the old register under its new name: same data, clock and reset
    for pin, direction in master_directions(new.getMaster().getName()).items():
        net = pin_net(old, pin)
        if pin == "Q":
            new.findITerm(pin).connect(old_q)
        elif pin == "D":
            new.findITerm(pin).connect(net)
        elif net is not None:
            new.findITerm(pin).connect(nearest_copy(net, location(old), clock=pin == "CLK"))
    q_nets[new_name] = old_q
    q_nets[old_name] = out
    print(f"eco: {new_name} drives {old_q.getName()}, {old_name} drives {out.getName()} "
          f"with {len(keep)} loads kept")

for name, inst in register_cells.items():
    if name in split:
        continue
    for pin, direction in master_directions(inst.getMaster().getName()).items():
        if direction == "OUTPUT":
            net = new_net("q")
            inst.findITerm(pin).connect(net)
            q_nets[name] = net


# Where a new register stands: near the registers its output reaches in the new netlist

def reach_point(name, depth=0, seen=None):
    seen = set() if seen is None else seen
    points = []
    master, pins = new_netlist.cells[name]
    for pin, bit in pins.items():
        if master_directions(master).get(pin) != "OUTPUT":
            continue
        for cell, _ in new_netlist.net_pins[bit]:
            if cell == name or cell in seen:
                continue
            seen.add(cell)
            if cell in instances:
                points.append(location(instances[cell]))
            elif depth < 6:
                point = reach_point(cell, depth + 1, seen)
                if point:
                    points.append(point)
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


reference = {}
for name in new_registers:
    if name in split:
        reference[name] = location(instances[split[name]])
        continue
    point = reach_point(name)
    if point is None:
        fail(f"new register {name} reaches no cell of the database")
    reference[name] = point
    register_cells[name].setLocation(*point)

# Fan-in cones, copied gate by gate from the new netlist

copied = {}


def mapped(bit, point, clock=False):
    if bit[0] == "'const":
        fail("a constant on a register pin: the netlist should tie it with a cell")
    if bit in reused:
        return nearest_copy(reused[bit], point, clock)
    if bit in new_netlist.ports:
        bterm = block.findBTerm(db_name(*bit))
        if bterm is None:
            fail(f"no port {bit}")
        return nearest_copy(bterm.getNet(), point, clock)
    drivers = [(cell, pin) for cell, pin in new_netlist.net_pins[bit]
               if master_directions(new_netlist.cells[cell][0]).get(pin) == "OUTPUT"]
    if len(drivers) != 1:
        fail(f"net {bit} has {len(drivers)} drivers in the new netlist")
    cell, pin = drivers[0]
    master, pins = new_netlist.cells[cell]
    if REGISTER.match(master) or master.startswith("RM_"):
        if cell in q_nets:
            if pin != "Q":
                fail(f"{cell}/{pin} of a split or new register")
            return nearest_copy(q_nets[cell], point, clock)
        if cell not in instances:
            fail(f"driver {cell} of {bit} is not in the database")
        net = pin_net(instances[cell], pin)
        if net is None:
            fail(f"{cell}/{pin} is unconnected in the database")
        return nearest_copy(net, point, clock)
    # Buffers of the new netlist are left out: the loads here are not the ones they were sized for
    if PASS_THROUGH.match(master):
        return mapped(pins["A"], point, clock)
    tie = master in TIE_MASTERS
    if (cell, pin) in copied and not tie:
        return copied[(cell, pin)]
    inst = new_instance(master)
    inst.setLocation(*point)
    outputs = {}
    for name, direction in master_directions(master).items():
        if direction == "OUTPUT":
            net = new_net()
            inst.findITerm(name).connect(net)
            outputs[name] = net
            copied[(cell, name)] = net
    for name, input_bit in pins.items():
        if master_directions(master).get(name) == "INPUT":
            inst.findITerm(name).connect(mapped(input_bit, point))
    return outputs[pin]


def patch_pin(inst, pin, bit, point):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(mapped(bit, point, clock=pin in ("CLK", "GATE")))


for name, pin in patched_pins:
    master, pins = new_netlist.cells[name]
    if pin not in pins:
        fail(f"{name} has no pin {pin} in the new netlist")
    inst = instances[name]
    patch_pin(inst, pin, pins[pin], location(inst))

# New registers of one clock share one leaf of its tree, so that a path between them, such as a
# synchroniser's two stages, sees no skew
clock_groups = defaultdict(list)
for name in register_cells:
    if name not in split:
        clock_groups[new_netlist.cells[name][1]["CLK"]].append(name)
for bit, names in clock_groups.items():
    points = [reference[name] for name in names]
    point = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    source = reused.get(bit)
    if source is None:
        fail(f"clock {bit} of the new registers is not a reused net")
    leaf = nearest_copy(source, point, clock=True, room=len(names))
    for name in names:
        register_cells[name].findITerm("CLK").connect(leaf)
    print(f"eco: {', '.join(names)} clocked by {leaf.getName()}")

for name, inst in register_cells.items():
    if name in split:
        continue
    master, pins = new_netlist.cells[name]
    for pin, direction in master_directions(master).items():
        if direction == "INPUT" and pin != "CLK":
            patch_pin(inst, pin, pins[pin], reference[name])

# New nets past the fanout limit get a buffer per group of nearby loads, level by level

def split_groups(sinks):
    groups = [sinks]
    while any(len(group) > MAX_FANOUT for group in groups):
        group = max(groups, key=len)
        groups.remove(group)
        points = [location(i.getInst()) for i in group]
        wide = max(p[0] for p in points) - min(p[0] for p in points)
        high = max(p[1] for p in points) - min(p[1] for p in points)
        axis = 0 if wide >= high else 1
        group = sorted(group, key=lambda i: location(i.getInst())[axis])
        half = len(group) // 2
        groups += [group[:half], group[half:]]
    return groups


new_nets = [net for net in block.getNets() if net.getName().startswith(PREFIX + "_")]
buffered = 0
for net in new_nets:
    while len(loads(net)) > MAX_FANOUT:
        for group in split_groups(loads(net)):
            buffer = new_instance(FANOUT_BUFFER)
            points = [location(i.getInst()) for i in group]
            buffer.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            out = new_net("fanout")
            for iterm in group:
                iterm.disconnect()
                iterm.connect(out)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(out)
            buffered += 1
print(f"eco: {buffered} buffers on new nets past {MAX_FANOUT} loads")

# Dead gates: no load and no port on any output

removed = []
while True:
    dead = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or REGISTER.match(master.getName()) or inst.getName() in idle_at_start:
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not outputs:
            continue
        if all(iterm.getNet() is None or (not loads(iterm.getNet()) and not iterm.getNet().getBTerms())
               for iterm in outputs):
            dead.append(inst)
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
print(f"eco: {len(removed)} dead cells removed")

# New cells start at the middle of what they connect to; the legaliser then finds them a site

added_cells = [block.findInst(name) for name in added]
for _ in range(4):
    for inst in added_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or iterm.getMTerm().getName() in ("CLK",):
                continue
            for other in net.getITerms():
                if other.getInst().getName() != inst.getName():
                    points.append(location(other.getInst()))
        if points:
            inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst in added_cells:
    inst.setPlacementStatus("PLACED")
tcl("global_connect")

# Nets whose pins changed, new nets included
after = snapshot()
touched = {name for name in after if before.get(name) != after[name]}
report = ECO_DIR / "cones"
report.mkdir(parents=True, exist_ok=True)
(report / "added.txt").write_text("".join(f"{i.getName()} {i.getMaster().getName()}\n" for i in added_cells))
(report / "removed.txt").write_text("".join(f"{name} {master}\n" for name, master in removed))
step_db("cones")

# Legalise the new cells alone

new_names = set(added)
locked = [inst for inst in block.getInsts() if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED"]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("strict {DPL-} { check_placement -verbose }")
unit = block.getDbUnitsPerMicron()
placed = []
for name in added:
    inst = block.findInst(name)
    x, y = location(inst)
    placed.append(f"{name} {inst.getMaster().getName()} {x / unit:.2f} {y / unit:.2f}\n")
(ECO_DIR / "place").mkdir(parents=True, exist_ok=True)
(ECO_DIR / "place" / "added.txt").write_text("".join(placed))
step_db("place")

# Only nets whose pins changed lose their wires

rerouted = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    rerouted.append(name)
(ECO_DIR / "route").mkdir(parents=True, exist_ok=True)
(ECO_DIR / "place" / "rerouted_nets.txt").write_text("\n".join(rerouted) + "\n")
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
    f"nets rerouted {len(rerouted)}",
    f"antenna rounds {rounds}, nets left over the ratio {left}",
]
(ECO_DIR / "eco" / "eco.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
if left:
    fail(f"{left} nets over the antenna ratio")
