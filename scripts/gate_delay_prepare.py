#!/usr/bin/env python3
"""Run-time sources of the delay simulation: kit models fixed for Icarus, the netlist under a
new top name, the release's RTL and the bench's probes of netlist registers."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SRAM_MODELS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
GATE_TOP = "difrx_gate"

# Registers of a sample port in the netlist, by name pattern; {port} is a or b
OUTPUT_REGISTERS = [r"s{port}_data_reg\[(\d+)\]", r"s{port}_valid\b.*", r"s{port}_stream\b.*"]
CAPTURE_REGISTER = r"u_port_{port}\.h3_valid\b.*"
STALL_SYNCHRONISER = r"u_sclk_{port}_rst\..*"
# First stages of the two synchronisers that a PORT_CTRL write crosses
ENABLE_FIRST_STAGE = "u_port_{port}.u_enable_sync.meta"
RESET_FIRST_STAGE = "u_sclk_{port}_rst.meta"
# Registers that the h3 mutant moves onto the port reset, and the register whose reset it takes
H3_REGISTERS = r"u_port_{port}\.u_farrow\.g_channel\[\d\]\.h3\[\d+\]"
PORT_RESET_REGISTER = "u_port_{port}.h2_valid"


def stop(message):
    print(f"GATE PREPARE ERROR: {message}")
    sys.exit(2)


def kit_dir(*parts):
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", *parts)


# Kit models

def fix_cells(text):
    """Icarus rejects ifnone on an edge-sensitive path, and the kit's 10 ps precision rounds every
    annotated delay; the copy makes such paths unconditional and keeps 1 ps."""
    text, precision = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    text, ifnone = re.subn(r"^(\s*)ifnone\s*\n(\s*\((?:posedge|negedge))", r"\1// ifnone\n\2", text, flags=re.M)
    return text, precision, ifnone


def write_models(out):
    models = out / "models"
    models.mkdir(parents=True, exist_ok=True)
    stdcell = kit_dir("sg13g2_stdcell", "verilog")
    cells, precision, ifnone = fix_cells((stdcell / "sg13g2_stdcell.v").read_text())
    if not precision or not ifnone:
        stop("the kit's cell models no longer have the 10 ps precision or the ifnone paths this fix expects")
    (models / "sg13g2_stdcell.v").write_text(cells)
    udp, _, _ = fix_cells((stdcell / "sg13g2_udp.v").read_text())
    (models / "sg13g2_udp.v").write_text(udp)
    print(f"cell models: {precision} timescales set to 1 ps, {ifnone} ifnone edge paths made unconditional")

    # The macro's files carry no timescale of their own
    sram = kit_dir("sg13g2_sram", "verilog")
    paths = [models / "sg13g2_stdcell.v", models / "sg13g2_udp.v"]
    for name in SRAM_MODELS:
        (models / name).write_text("`timescale 1ns/1ps\n" + (sram / name).read_text())
        paths.append(models / name)
    return paths


# Netlist

GROUP_SIZE = 256


def plain(name, taken):
    """A simple identifier for an escaped instance name."""
    base = re.sub(r"\W", "_", name)
    candidate = base
    while candidate in taken:
        candidate += "_"
    taken.add(candidate)
    return candidate


def cell_outputs():
    """Output pins of each cell model of the kit."""
    text = (kit_dir("sg13g2_stdcell", "verilog") / "sg13g2_stdcell.v").read_text()
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, flags=re.M | re.S):
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", match[0], flags=re.M):
            pins.update(name.strip() for name in declaration[1].split(","))
        outputs[match[1]] = pins
    return outputs


def escaped(net):
    """A net of the flat netlist as a scalar name inside a group module."""
    return net if re.fullmatch(r"\w+", net) else ("\\" + net.lstrip("\\") + " ")


def move_h3_to_port_reset(cells):
    """The netlist mutant of the configuration-write check: each port's h3 registers take the
    port reset, as h2_valid does, so that a port reset clears the sample in the last stage."""
    moved = 0
    for port in "ab":
        reset = [dict(pins)["RESET_B"] for _, name, pins in cells if name == PORT_RESET_REGISTER.format(port=port)]
        if len(reset) != 1:
            stop(f"port {port}: {PORT_RESET_REGISTER.format(port=port)} not found once")
        pattern = re.compile(H3_REGISTERS.format(port=port))
        for index, (cell, name, pins) in enumerate(cells):
            if pattern.fullmatch(name):
                cells[index] = (cell, name, [(pin, reset[0] if pin == "RESET_B" else net) for pin, net in pins])
                moved += 1
    if moved != 72:
        stop(f"the h3 mutant moved {moved} registers, not 36 a port")
    print(f"mutant: {moved} h3 registers on the port reset")


def write_netlist(netlist, out, mutant=None):
    """The netlist under a new top name, its cells in group modules of GROUP_SIZE.

    Icarus's $sdf_annotate finds each instance by a linear search of its parent's children: on the
    flat netlist of 42,000 cells that took eight and a half minutes a run, in groups seconds. Instance
    names become simple identifiers, since it also splits names at every dot, escaped or not."""
    text = netlist.read_text()
    header = re.match(r"\s*module\s+difrx\s*\(.*?;\s*", text, flags=re.S)
    if not header:
        stop(f"{netlist} does not start with module difrx")
    outputs = cell_outputs()
    taken = set(re.findall(r"\b\w+\b", text))
    declarations = []
    top_cells = []
    cells = []
    for statement in re.finditer(r"^\s*(input|output|wire|inout)\b[^;]*;|^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);",
                                 text[header.end():], flags=re.M | re.S):
        if statement[1]:
            declarations.append(statement[0].strip())
        elif statement[2].startswith("RM_"):
            top_cells.append(statement)
        else:
            cell, name, body = statement[2], statement[3], statement[4]
            pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body)
            if "{" in body or len(pins) != len(re.findall(r"(?:^|[(,]\s*)\.\w+\s*\(", body)):
                stop(f"{netlist}: connections of {name} are not simple nets")
            if cell not in outputs:
                stop(f"{netlist}: {cell} is not a cell of the kit's models")
            cells.append((cell, name.lstrip("\\"), [(pin, net.strip()) for pin, net in pins]))
    if re.search(r"^\s*assign\b", text, flags=re.M):
        stop(f"{netlist} has assign statements, which the grouping does not carry")
    if mutant == "h3-port-reset":
        move_h3_to_port_reset(cells)

    # Nets seen outside each group: ports, macro pins and other groups
    groups = [cells[index:index + GROUP_SIZE] for index in range(0, len(cells), GROUP_SIZE)]
    users = {}
    for number, group in enumerate(groups):
        for _, _, pins in group:
            for _, net in pins:
                users.setdefault(net, set()).add(number)
    outside = set(re.findall(r"\\\S+|[\w\[\]]+", " ".join(statement[4] for statement in top_cells)))
    ports = set()
    for declaration in declarations:
        if declaration.startswith(("input", "output", "inout")):
            ports.update(re.findall(r"(\w+)\s*;", declaration))

    renamed = {}
    lines = [f"module {GATE_TOP} " + header[0].strip()[len("module difrx"):].strip()]
    lines += [" " + declaration for declaration in declarations]
    bodies = []
    for number, group in enumerate(groups):
        driven = {net for cell, _, pins in group for pin, net in pins if pin in outputs[cell]}
        names = []
        for net in sorted({net for _, _, pins in group for _, net in pins}):
            base = re.sub(r"\[\d+\]$", "", net)
            if len(users[net]) > 1 or net in outside or base in ports or net.lstrip("\\") in outside:
                names.append(net)
        module = f"{GATE_TOP}_group{number}"
        body = [f"module {module} (" + ", ".join(escaped(net) for net in names) + ");"]
        for net in names:
            body.append(f" {'output' if net in driven else 'input'} {escaped(net)};")
        inner = sorted({net for _, _, pins in group for _, net in pins} - set(names))
        body += [f" wire {escaped(net)};" for net in inner]
        for cell, name, pins in group:
            local = plain(name, taken)
            renamed[name] = f"group{number}.{local}"
            connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins)
            body.append(f" {cell} {local} ({connections});")
        body.append("endmodule")
        bodies.append("\n".join(body))
        lines.append(f" {module} group{number} (" + ", ".join(net + " " if net.startswith("\\") else net for net in names) + ");")
    for statement in top_cells:
        name = statement[3].lstrip("\\")
        local = plain(name, taken) if statement[3].startswith("\\") else name
        renamed[name] = local
        lines.append(f" {statement[2]} {local} ({statement[4]});")
    lines.append("endmodule")
    path = out / f"{GATE_TOP}.v"
    path.write_text("\n".join(lines) + "\n\n" + "\n\n".join(bodies) + "\n")
    print(f"netlist: {len(cells)} cells in {len(groups)} groups, {len(top_cells)} macros at the top")
    return path, renamed


def write_probes(renamed, out):
    cells = renamed

    def reference(name):
        return f"gate.{renamed[name]}"

    lines = ["// generated by scripts/gate_delay_prepare.py"]
    for port in "ab":
        outputs = []
        for pattern in OUTPUT_REGISTERS:
            regex = re.compile(pattern.format(port=port))
            outputs += sorted((name for name in cells if regex.fullmatch(name)),
                              key=lambda name: [int(n) for n in re.findall(r"\d+", name)] or [0])
        capture = [name for name in cells if re.fullmatch(CAPTURE_REGISTER.format(port=port), name)]
        # any flip-flop of the synchroniser that kept its hierarchical name; both stages share the clear
        clear = sorted(name for name in cells if re.fullmatch(STALL_SYNCHRONISER.format(port=port), name))[:1]
        if len(outputs) != 34:
            stop(f"port {port}: {len(outputs)} output registers found, not 34")
        if len(capture) != 1 or len(clear) != 1:
            stop(f"port {port}: capture register {capture} or synchroniser first stage {clear} not found once")
        watched = outputs + capture
        upper = port.upper()
        lines.append(f"`define GATE_{upper}_WATCHED {len(watched)}")
        lines.append(f"`define GATE_{upper}_CLEAR {reference(clear[0])}.RESET_B")
        lines.append(f"`define GATE_{upper}_CAPTURE_RESET {reference(capture[0])}.RESET_B")
        for kind, pattern in (("ENABLE", ENABLE_FIRST_STAGE), ("RESET", RESET_FIRST_STAGE)):
            name = pattern.format(port=port)
            if name not in cells:
                stop(f"port {port}: synchroniser first stage {name} not found")
            lines.append(f"`define GATE_{upper}_{kind}_FIRST {reference(name)}")
        # bit i of each vector is the watched register i
        for kind in ("D", "CLK"):
            pins = ", ".join(f"{reference(name)}.{kind}" for name in reversed(watched))
            lines.append(f"`define GATE_{upper}_{kind} {{{pins}}}")
        (out / f"watched_{port}.txt").write_text("\n".join(watched) + "\n")
        print(f"port {port}: {len(outputs)} output registers and {capture[0]} watched, stall clear at {clear[0]}")
    path = out / "gate_probes.vh"
    path.write_text("\n".join(lines) + "\n")
    return path


# SDF

def sdf_cells(text):
    """Cells of an SDF as OpenSTA writes it: (celltype, instance, body)."""
    for match in re.finditer(r'\(CELL\s*\(CELLTYPE\s+"([^"]+)"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)\n \)', text, flags=re.S):
        yield match[1], match[2].strip().replace("\\", ""), match[3]


def triple(text, pick):
    values = [float(value) for value in text.split(":") if value != ""]
    return pick(values) if values else None


def write_sdf(original, renamed, watched, corner, out):
    """The SDF as Icarus can take it, and the setup and hold of the watched registers.

    Interconnect delays are added to the IOPATHs of the pins they load, and dropped at pins with no
    IOPATH (D, scan and macro inputs): Icarus with -ginterconnect looks up each end of each of the
    95,000 wires among 42,000 instances and took half an hour to annotate. A cell's delay under
    several conditions is taken as the largest at the slow corner and the smallest at the fast."""
    pick = max if corner == "slow" else min
    text = original.read_text()
    iopaths = {}
    checks = {}
    wires = {}
    for celltype, instance, body in sdf_cells(text):
        if not instance:
            for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([-\d.:]*)\)(?:\s*\(([-\d.:]*)\))?\)", body):
                load = match[2].replace("\\", "")
                delays = [triple(value, pick) for value in (match[3], match[4]) if value is not None]
                wires[load] = max(value for value in delays if value is not None)
            continue
        paths = iopaths.setdefault(instance, {"celltype": celltype, "arcs": {}})
        for match in re.finditer(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([-\d.:]*)\)\s*\(([-\d.:]*)\)\)", body):
            source, sink = match[1], re.sub(r"\[\d+\]$", "", match[2])
            rise, fall = triple(match[3], pick), triple(match[4], pick)
            arc = paths["arcs"].setdefault((source, sink), [None, None])
            for index, value in enumerate((rise, fall)):
                if value is not None:
                    arc[index] = value if arc[index] is None else pick(arc[index], value)
        for match in re.finditer(r"\((SETUP|HOLD)\s+\((posedge|negedge) D\)\s+\(posedge CLK\)\s+\(([-\d.:]*)\)\)", body):
            checks.setdefault(instance, {})[(match[1], match[2])] = triple(match[3], pick)

    # Wires into pins with a path from them are added to that path
    folded = 0
    dropped = 0.0
    for load, delay in wires.items():
        instance, _, pin = load.rpartition(".")
        arcs = iopaths.get(instance, {}).get("arcs", {})
        hits = [arc for (source, _), arc in arcs.items() if source == re.sub(r"\[\d+\]$", "", pin)]
        if not hits:
            dropped = max(dropped, delay)
            continue
        if re.search(r"\[\d+\]$", pin):
            # bus pins of the macro have no path of their own
            dropped = max(dropped, delay)
            continue
        for arc in hits:
            arc[0] = None if arc[0] is None else arc[0] + delay
            arc[1] = None if arc[1] is None else arc[1] + delay
        folded += 1

    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "difrx")', " (DIVIDER .)", " (TIMESCALE 1ns)"]
    for instance, paths in iopaths.items():
        if instance not in renamed:
            stop(f"{original}: instance {instance} is not in the netlist")
        lines.append(f' (CELL (CELLTYPE "{paths["celltype"]}") (INSTANCE {renamed[instance]})')
        lines.append("  (DELAY (ABSOLUTE")
        for (source, sink), (rise, fall) in paths["arcs"].items():
            values = " ".join("()" if value is None else f"({value:.4f}:{value:.4f}:{value:.4f})" for value in (rise, fall))
            lines.append(f"   (IOPATH {source} {sink} {values})")
        lines.append("  ))")
        lines.append(" )")
    lines.append(")")
    path = out / f"difrx_{corner}.sdf"
    path.write_text("\n".join(lines) + "\n")

    # Setup, hold and the wires the simulation leaves out, in ps, for the bench's watch
    for port, names in watched.items():
        rows = []
        for name in names:
            limits = checks.get(name, {})
            needed = [limits.get((kind, edge)) for kind in ("SETUP", "HOLD") for edge in ("posedge", "negedge")]
            if any(value is None for value in needed):
                stop(f"{original}: no setup or hold of D at {name}")
            setup = max(needed[0], needed[1])
            hold = max(needed[2], needed[3])
            values = [setup, hold, wires.get(f"{name}.D", 0.0), wires.get(f"{name}.CLK", 0.0)]
            rows.append(" ".join([name] + [str(round(1000 * value)) for value in values]))
        (out / f"watch_{port}_{corner}.txt").write_text("\n".join(rows) + "\n")
    print(f"{corner}: {len(iopaths)} cells, {folded} of {len(wires)} wires added to the paths they load, "
          f"the others dropped, the largest of them {1000 * dropped:.0f} ps")
    return path


# RTL

def strip_concurrent(text):
    """The text without labelled assert property and cover property statements, which Icarus
    does not parse."""
    pattern = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*(assert|cover)[ \t]+property\b", re.M)
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text) and not (text[end] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pieces.append(text[position:match.start()])
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces)


def write_rtl(rtl_dir, out):
    design = rtl_dir / "design.json"
    if not design.is_file():
        stop(f"{design} is missing")
    files = json.loads(design.read_text())["files"]
    copies = out / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in files:
        source = rtl_dir / name
        if not source.is_file():
            stop(f"{source} is missing")
        copy = copies / Path(name).name
        copy.write_text(strip_concurrent(source.read_text()))
        paths.append(copy)
    return paths


# Crossings

def write_crossings(report, corner, out):
    """The latest settling of the crossings into pclk after an sclk edge, and out of pclk after a
    pclk edge, at the capturing flop, in ps; and the latest pclk arrival at those flops."""
    text = report.read_text()
    settle = {}
    pclk_latency = 0.0
    for block in text.split("PATH ")[1:]:
        source, pin = block.split()[0:2]
        edges = re.findall(r"([-\d.]+)\s+([-\d.]+)\s+clock (\w+) \(rise edge\)", block)
        arrival = re.search(r"([-\d.]+)\s+data arrival time", block)
        check = re.search(r"(-?[\d.]+)\s+([-\d.]+)\s+library (setup|hold) time", block)
        if len(edges) < 2 or not arrival or not check:
            stop(f"{report}: no path to {pin} from {source} could be read")
        launch, capture, sink = float(edges[0][1]), float(edges[1][1]), edges[1][2]
        latency = float(check[2]) - float(check[1]) - capture
        value = float(arrival[1]) - launch - latency
        if sink == "pclk":
            pclk_latency = max(pclk_latency, latency)
            port = {"sclk_a": "a", "sclk_b": "b"}.get(source)
            kind = 0
        else:
            port = {"sclk_a": "a", "sclk_b": "b"}.get(sink)
            kind = 1
            if source != "pclk":
                continue
        if port is None:
            continue
        values = settle.setdefault(port, [None, None])
        values[kind] = value if values[kind] is None else max(values[kind], value)
    for port in "ab":
        values = settle.get(port, [None, None])
        if None in values:
            stop(f"{report}: crossings of port {port} missing")
        (out / f"crossings_{port}_{corner}.txt").write_text(" ".join(str(round(1000 * value)) for value in values) + "\n")
        print(f"{corner}: port {port} crossings settle {1000 * values[0]:.0f} ps after sclk and {1000 * values[1]:.0f} ps after pclk")
    (out / f"input_delay_{corner}.txt").write_text(f"{round(1000 * pclk_latency) + 2000}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--rtl-dir", required=True, type=Path, help="release sources with design.json")
    parser.add_argument("--slow-sdf", required=True, type=Path)
    parser.add_argument("--fast-sdf", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--mutant", choices=["h3-port-reset"], help="damage the netlist for a bad run")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    models = write_models(args.out)
    netlist, renamed = write_netlist(args.netlist, args.out, args.mutant)
    probes = write_probes(renamed, args.out)
    watched = {port: (args.out / f"watched_{port}.txt").read_text().split() for port in "ab"}
    watched.update({f"first_{port}": [ENABLE_FIRST_STAGE.format(port=port), RESET_FIRST_STAGE.format(port=port)]
                    for port in "ab"})
    for corner, sdf in (("slow", args.slow_sdf), ("fast", args.fast_sdf)):
        write_sdf(sdf, renamed, watched, corner, args.out)
        write_crossings(sdf.with_suffix(".crossings"), corner, args.out)
    rtl = write_rtl(args.rtl_dir, args.out)
    (args.out / "sources.f").write_text("\n".join(str(path) for path in models + [netlist] + rtl) + "\n")
    print(f"sources: {len(models)} models, the netlist, {len(rtl)} RTL files; probes in {probes}")


if __name__ == "__main__":
    main()
