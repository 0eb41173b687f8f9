"""Holds the placed DIFRX database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py PLACED.odb [--config flow/config.mk]
The floorplan database beside the placed one (../floorplan/difrx.odb) gives the starting utilization.
"""

import argparse
import re
import sys
from pathlib import Path

import odb

# Targets from the specification
DIE_UM = (3204.48, 1602.72)
DIE_AREA_MAX_UM2 = 5136000.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
DIE_ASPECT = 2.0
MACRO = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
MACRO_ORIENTATION = "MX"
COLUMN_GAP_UM = 80.0
ROW_CHANNEL_UM = 100.0
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = ("Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ("Metal1", "Metal4", "Metal5", "TopMetal1")
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = {"u_pclk_mux": 4, "u_sclk_a_mux": 2, "u_sclk_b_mux": 2}
SCAN_ENABLE = "scan_en"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")

failures = []


def check(condition, what):
    print(("PASS " if condition else "FAIL ") + what)
    if not condition:
        failures.append(what)
    return condition


def read_config(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
        if not match:
            raise SystemExit(f"ERROR {path}:{number}: unreadable line: {line}")
        settings[match[1]] = match[2].strip()
    return settings


def read_block(path):
    if not Path(path).is_file():
        raise SystemExit(f"ERROR no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def expand(items):
    names = []
    for item in items:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", item)
        if match:
            names += [f"{match[1]}[{bit}]" for bit in range(int(match[2]), int(match[3]) + 1)]
        else:
            names.append(item)
    return names


def plain(name):
    return name.replace("\\", "")


def cell_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


# Pin order

def pin_group(name):
    if name.startswith("s_axis_") or name in ("pclk", "rst_n"):
        return "packet"
    if name.startswith("sa_") or name == "sclk_a":
        return "port_a"
    if name in ("scan_clk", "scan_mode", "scan_en"):
        return "scan_control"
    if name.startswith("sb_") or name == "sclk_b":
        return "port_b"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return "scan_data"
    return "unknown"


def bus_in_order(order, base, width):
    bits = [order.index(f"{base}[{bit}]") for bit in range(width) if f"{base}[{bit}]" in order]
    return len(bits) == width and bits == sorted(bits)


def check_pin_order(order, where, die_width=None, positions=None):
    groups = [pin_group(name) for name in order]
    check("unknown" not in groups, f"{where}: every pin belongs to a group")
    sequence = [group for index, group in enumerate(groups) if index == 0 or groups[index - 1] != group]
    expected = ["packet", "port_a", "scan_control", "port_b", "scan_data"]
    check(sequence == expected, f"{where}: groups run {' > '.join(expected)} from west to east (found {' > '.join(sequence)})")
    check(bus_in_order(order, "s_axis_tdata", 64), f"{where}: s_axis_tdata in bit order, LSB at the west end")
    tail = [order.index(name) for name in ("s_axis_tdata[63]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready") if name in order]
    check(len(tail) == 4 and tail == sorted(tail), f"{where}: s_axis_tvalid, s_axis_tlast, s_axis_tready follow the data bus")
    for port, clock, data in (("port_a", "sclk_a", "sa"), ("port_b", "sclk_b", "sb")):
        members = [index for index, group in enumerate(groups) if group == port]
        check(bus_in_order(order, f"{data}_data", 32), f"{where}: {data}_data in bit order")
        tail = [order.index(name) for name in (f"{data}_data[31]", f"{data}_valid", f"{data}_stream") if name in order]
        check(len(tail) == 3 and tail == sorted(tail), f"{where}: {data}_valid and {data}_stream follow {data}_data")
        if clock in order and members:
            check(members[0] < order.index(clock) < members[-1], f"{where}: {clock} sits inside the {port} group")
    if die_width and positions:
        middle = [positions[name] / die_width for name in ("scan_clk", "scan_mode", "scan_en")]
        check(all(0.4 <= share <= 0.6 for share in middle),
              f"{where}: scan_clk, scan_mode and scan_en near the middle of the edge ({', '.join(f'{share:.2f}' for share in middle)})")


# Settings

def check_settings(settings):
    check(float(settings["UTILIZATION"]) == UTILIZATION_PCT, f"settings: UTILIZATION is {UTILIZATION_PCT:g}")
    check(float(settings["UTILIZATION_TOLERANCE"]) <= UTILIZATION_TOLERANCE,
          f"settings: UTILIZATION_TOLERANCE within {UTILIZATION_TOLERANCE:g} points")
    check((float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"])) == DIE_UM,
          f"settings: die {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um")
    check(float(settings["DIE_ASPECT"]) == DIE_ASPECT, f"settings: DIE_ASPECT is {DIE_ASPECT:g}")
    check(settings["MACRO"] == MACRO, f"settings: MACRO is {MACRO}")
    check(settings["MACRO_ORIENTATION"] == MACRO_ORIENTATION, f"settings: macros mirrored {MACRO_ORIENTATION}")
    check(float(settings["MACRO_COLUMN_GAP"]) == COLUMN_GAP_UM, f"settings: columns {COLUMN_GAP_UM:g} um apart")
    check(float(settings["MACRO_ROW_CHANNEL"]) == ROW_CHANNEL_UM, f"settings: {ROW_CHANNEL_UM:g} um channel between rows")
    check(float(settings["MACRO_HALO"]) > 0, "settings: macros have a halo")
    check(settings["SIGNAL_LAYERS"].split("-")[-1] == TOP_SIGNAL_LAYER, f"settings: signals end on {TOP_SIGNAL_LAYER}")
    check(settings["PIN_LAYER"] in PIN_LAYERS, f"settings: pins on {settings['PIN_LAYER']}, one of {', '.join(PIN_LAYERS)}")
    chains = {}
    for spec in settings["SCAN_CHAINS"].split():
        mux, count = spec.split(":")
        chains[mux] = int(count)
    check(chains == CHAINS, f"settings: scan chains {CHAINS}")
    groups = [settings[f"PIN_GROUP_{group}"].split() for group in ("PACKET", "PORT_A", "SCAN_CONTROL", "PORT_B", "SCAN_DATA")]
    centres = [float(group[0]) for group in groups]
    check(centres == sorted(centres), "settings: pin groups centred from west to east")
    order = expand([item for group in groups for item in group[1:]])
    check_pin_order(order, "settings")


# Floorplan

def check_start(path):
    db, block = read_block(path)
    core = block.getCoreArea()
    area = sum(cell_area(block, inst.getMaster()) for inst in block.getInsts())
    utilization = 100.0 * area / (um(block, core.dx()) * um(block, core.dy()))
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"floorplan: starting utilization {utilization:.2f}% (target {UTILIZATION_PCT:g}%)")


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    width, height = um(block, die.dx()), um(block, die.dy())
    check(die.xMin() == 0 and die.yMin() == 0 and abs(width - DIE_UM[0]) < 1e-3 and abs(height - DIE_UM[1]) < 1e-3,
          f"outline: die {width:.2f} x {height:.2f} um at the origin (agreed {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um)")
    check(width * height <= DIE_AREA_MAX_UM2, f"outline: die area {width * height:,.0f} um2 (at most {DIE_AREA_MAX_UM2:,.0f})")
    check(abs(aspect - DIE_ASPECT) / DIE_ASPECT < 0.005, f"outline: aspect {aspect:.3f}")
    core = block.getCoreArea()
    area = sum(cell_area(block, inst.getMaster()) for inst in block.getInsts())
    print(f"INFO placed utilization {100.0 * area / (um(block, core.dx()) * um(block, core.dy())):.2f}%")


def check_macros(block, settings):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    if not check(len(macros) == 8, f"macros: 8 instances of {MACRO} (found {len(macros)})"):
        return
    halo = float(settings["MACRO_HALO"])
    cells = [cell for cell in block.getInsts() if not cell.getMaster().isBlock() and cell.isPlaced()]
    problems = {key: [] for key in ("name", "orientation", "fixed", "core", "grid", "pins", "overlap", "halo")}
    columns, rows = {}, {}
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()
        match = re.search(r"u_bank_s(\d)_(even|odd)", name)
        if not match:
            problems["name"].append(name)
            continue
        columns.setdefault(int(match[1]), []).append(box.xMin())
        rows.setdefault(match[2], []).append(box.yMin())
        if inst.getOrient() != MACRO_ORIENTATION:
            problems["orientation"].append(f"{name} {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems["fixed"].append(name)
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems["core"].append(name)
        if box.xMin() % grid or box.yMin() % grid:
            problems["grid"].append(name)
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
        if not pins or any(box.yMax() - pin.yMax() > (box.yMax() - box.yMin()) // 10 for pin in pins):
            problems["pins"].append(name)
        for other in macros:
            obox = other.getBBox()
            if other is not inst and box.xMin() < obox.xMax() and obox.xMin() < box.xMax() and box.yMin() < obox.yMax() and obox.yMin() < box.yMax():
                problems["overlap"].append(f"{name}/{plain(other.getName())}")
        reach = halo * dbu
        for cell in cells:
            cbox = cell.getBBox()
            if cbox.xMin() < box.xMax() + reach and box.xMin() - reach < cbox.xMax() and cbox.yMin() < box.yMax() + reach and box.yMin() - reach < cbox.yMax():
                problems["halo"].append(f"{plain(cell.getName())} by {name}")
    check(not problems["name"], f"macros: named by stream and bank {problems['name']}")
    check(not problems["orientation"], f"macros: all {MACRO_ORIENTATION} {problems['orientation']}")
    check(not problems["fixed"], f"macros: all fixed {problems['fixed']}")
    check(not problems["core"], f"macros: all inside the core {problems['core']}")
    check(not problems["grid"], f"macros: all on the manufacturing grid {problems['grid']}")
    check(not problems["pins"], f"macros: every signal pin on the north edge {problems['pins']}")
    check(not problems["overlap"], f"macros: no overlaps {problems['overlap']}")
    check(not problems["halo"], f"macros: no cell within the {halo:g} um halo ({len(problems['halo'])} found {problems['halo'][:5]})")
    if len(columns) == 4 and all(len(xs) == 2 and xs[0] == xs[1] for xs in columns.values()):
        width = um(block, macros[0].getBBox().xMax() - macros[0].getBBox().xMin())
        starts = [um(block, columns[stream][0]) for stream in range(4)]
        gaps = [round(starts[index + 1] - starts[index] - width, 3) for index in range(3)]
        check(all(abs(gap - COLUMN_GAP_UM) < 0.01 for gap in gaps), f"macros: streams 0 to 3 in columns west to east, gaps {gaps} um")
    else:
        check(False, "macros: each stream has one column of two banks")
    if len(rows.get("even", [])) == 4 and len(rows.get("odd", [])) == 4:
        height = um(block, macros[0].getBBox().yMax() - macros[0].getBBox().yMin())
        lower, upper = set(rows["odd"]), set(rows["even"])
        check(len(lower) == 1 and len(upper) == 1, "macros: two straight rows")
        check(min(lower) == core.yMin(), "macros: odd banks on the south core edge")
        channel = um(block, min(upper) - min(lower)) - height
        check(abs(channel - ROW_CHANNEL_UM) < 0.01, f"macros: even banks above a {channel:.2f} um channel")
    else:
        check(False, "macros: four even banks above four odd banks")
    if settings.get("CHANNEL_SOFT_BLOCKAGE") == "1":
        soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
        check(len(soft) >= 4, f"macros: soft blockages keep the mid channel and gaps free ({len(soft)} found)")


def check_pins(block):
    die = block.getDieArea()
    positions = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers == {SUPPLY_PIN_LAYER}, f"pins: supply {name} on {', '.join(sorted(layers)) or 'nothing'}")
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            check(False, f"pins: {name} placed")
            continue
        boxes = pins[0].getBoxes()
        box = pins[0].getBBox()
        layer = boxes[0].getTechLayer().getName()
        if box.yMax() != die.yMax():
            check(False, f"pins: {name} on the north edge")
        if layer not in PIN_LAYERS:
            check(False, f"pins: {name} on {layer}")
        positions[name] = um(block, (box.xMin() + box.xMax()) / 2)
    signal = [plain(bterm.getName()) for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check(len(positions) == len(signal), f"pins: all {len(signal)} signal pins on the north edge on {', '.join(PIN_LAYERS)}")
    order = sorted(positions, key=positions.get)
    check_pin_order(order, "pins", um(block, die.dx()), positions)


def check_layers(block):
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    check(0 < block.getMaxRoutingLayer() <= top, f"layers: signal routing ends at level {block.getMaxRoutingLayer()} ({TOP_SIGNAL_LAYER} is {top})")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer().getName() not in SUPPLY_LAYERS:
                        high.add(wire.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    check(not high, f"layers: no wires above the allowed layers ({', '.join(sorted(high)) or 'none'})")


# Scan chains

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return ""
        source = driver(net)
        if source is None:
            return ""
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            return plain(cell.getName()).split(".")[0]
        follow = cell.findITerm("CLK") or cell.findITerm("A")
        if follow is None:
            return ""
        net = follow.getNet()
    return ""


def loads_through_buffers(net):
    """Scan-in pins and ports that a net reaches, through repair buffers and delay cells."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if plain(bterm.getName()).startswith("scan_out"):
                found.append(("port", plain(bterm.getName())))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master):
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if output:
                    queue.append(output[0].getNet())
    return found


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    check(len(flops) > 0, f"scan: {len(flops)} scan flops")
    plain_flops = [inst for inst in block.getInsts()
                   if re.match(r"sg13g2_(dfr|dfrbpq|sdfbbp|dllr|dlhr)", inst.getMaster().getName())
                   and not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check(not plain_flops, f"scan: no flop without scan ({len(plain_flops)} found)")

    enable_port = block.findBTerm(SCAN_ENABLE)
    enabled = {name for kind, name in loads_through_enable(enable_port.getNet())}
    missing = [inst for inst in flops if plain(inst.getName()) not in enabled]
    check(not missing, f"scan: every scan flop's SCE on {SCAN_ENABLE} ({len(missing)} missing)")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    ungated = [inst for inst in gates if plain(inst.getName()) not in enabled]
    check(not ungated, f"scan: every clock gate's SCE on {SCAN_ENABLE} ({len(gates)} gates, {len(ungated)} not)")

    visited = set()
    per_domain = {}
    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check(port is not None and port.getNet() is not None, f"scan: scan_in[{chain}] connected"):
            continue
        reached = loads_through_buffers(port.getNet())
        members = []
        domains = set()
        end = None
        while True:
            if len(reached) != 1:
                check(False, f"scan: chain {chain} branches or breaks after {len(members)} flops ({len(reached)} successors)")
                break
            kind, item = reached[0]
            if kind == "port":
                end = item
                break
            if item.getId() in visited:
                check(False, f"scan: chain {chain} revisits {plain(item.getName())}")
                break
            visited.add(item.getId())
            members.append(item)
            domains.add(clock_root(item))
            q = item.findITerm("Q")
            reached = loads_through_buffers(q.getNet()) if q.getNet() else []
        if not members:
            continue
        check(end == f"scan_out[{chain}]", f"scan: chain {chain} ends on {end}")
        check(len(domains) == 1, f"scan: chain {chain} stays in one clock domain ({', '.join(sorted(domains))})")
        tail = plain(members[-1].getName())
        check(not re.search(r"\.meta(\[\d+\])?$", tail), f"scan: chain {chain} does not end on a synchroniser first stage ({tail})")
        print(f"INFO chain {chain}: {len(members)} flops in {', '.join(sorted(domains))}")
        for domain in domains:
            per_domain[domain] = per_domain.get(domain, 0) + 1
    check(per_domain == CHAINS, f"scan: chains per domain {per_domain}")
    check(len(visited) == len(flops), f"scan: every scan flop on a chain ({len(visited)} of {len(flops)})")


def loads_through_enable(net):
    """Instances whose SCE the scan enable reaches through buffers."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCE":
                found.append(("enable", plain(inst.getName())))
            elif PASS_THROUGH.match(master):
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if output:
                    queue.append(output[0].getNet())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database (default: ../floorplan/ beside the placed one)")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_config(args.config)
    check_settings(settings)
    floorplan = Path(args.floorplan or Path(args.placed).parent.parent / "floorplan" / Path(args.placed).name)
    check_start(floorplan)
    db, block = read_block(args.placed)
    check_outline(block)
    check_macros(block, settings)
    check_pins(block)
    check_layers(block)
    check_chains(block)

    if failures:
        print(f"FAIL {len(failures)} check(s) failed")
        sys.exit(1)
    print("PASS floorplan and scan targets met")


if __name__ == "__main__":
    main()
