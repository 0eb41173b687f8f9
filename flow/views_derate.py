"""Writes the early and late Liberty models of one mode and corner.

write_timing_model sets the SDC's derates aside and keeps only the late clock-to-output, so its
model holds the bare figures. Each arc of that model is moved here to the flat figure of the same
arc with the derates: setup and hold to the derated requirement, clock-to-output to the early
arrival in the early library and to the late one in the late library. The load axis of a
clock-to-output table is scaled by the side's derate, as the output buffer's delay would be.
"""

import argparse
import re
import sys
from pathlib import Path

# Bare model against the bare flat figure of the same arc, in ns
MATCH = 0.0005
SIDES = ("early", "late")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_SIDES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)$')


def read_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    header = lines[0].split()
    if len(header) != 5 or header[0] != "derate" or header[1] != "early" or header[3] != "late":
        raise ValueError(f"{path}:1: unparsed '{lines[0]}'")
    derates = {"early": float(header[2]), "late": float(header[4])}
    arcs = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[4] not in ("bare", "derated") or words[3] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: unparsed '{line}'")
        figure, port, clock, rf, state, value = words
        arcs.setdefault((figure, port, clock, rf), {})[state] = float(value)
    incomplete = [key for key, states in arcs.items() if len(states) != 2]
    if incomplete:
        raise ValueError(f"{path}: arcs without a bare and a derated figure: {incomplete[:5]}")
    return derates, arcs


def read_groups(path):
    """Splits the model into plain lines and timing groups, each with the pin it belongs to."""
    items = []
    pin = None
    group = None
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                items.append(("timing", pin, group))
                group = None
            continue
        found = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
        if found:
            pin = found.group(1)
        if re.match(r"^\s*timing\(\) \{$", line):
            if pin is None:
                raise ValueError(f"{path}:{number}: timing group outside a pin")
            group = [line]
            depth = 1
            continue
        items.append(("line", None, line))
    if group is not None:
        raise ValueError(f"{path}: unclosed timing group of pin {pin}")
    return items


def attribute(group, name):
    for line in group:
        found = re.match(rf'^\s*{name} : "?([^";]+)"?;$', line)
        if found:
            return found.group(1)
    return None


def move_group(pin, group, side, derates, arcs, used):
    timing_type = attribute(group, "timing_type")
    clock = attribute(group, "related_pin")
    derate = derates[side]
    moved = []
    table = None
    for line in group:
        found = TABLE.match(line)
        if found:
            table = found.group(1)
            moved.append(line)
            continue
        values = VALUES.match(line)
        if not values:
            if "values(" in line:
                raise ValueError(f"{pin}: unparsed table line '{line.strip()}'")
            moved.append(line)
            continue
        if table is None:
            raise ValueError(f"{pin}: values outside a table")
        numbers = [float(word) for word in values.group(2).split(",")]
        rf = "rise" if table in ("rise_constraint", "cell_rise", "rise_transition") else "fall"
        if table.endswith("transition"):
            pass
        elif timing_type in CHECKS:
            key = (CHECKS[timing_type], pin, clock, rf)
            if key not in arcs:
                raise ValueError(f"no flat figure for the {key[0]} arc of {pin} to {clock}, {rf}")
            bare = arcs[key]["bare"]
            if len(numbers) != 1 or abs(numbers[0] - bare) > MATCH:
                raise ValueError(f"the model's {key[0]} arc of {pin} to {clock}, {rf}, holds {values.group(2)}"
                                 f" where flat timing gives {bare:.5f}")
            numbers = [arcs[key]["derated"]]
            used.add(key)
        elif timing_type == "rising_edge":
            key = (f"clock_to_output_{side}", pin, clock, rf)
            if key not in arcs:
                raise ValueError(f"no flat figure for the clock-to-output arc of {pin} from {clock}, {rf}")
            # The bare table is the late arrival, so both sides are anchored on the late bare figure.
            # Without derates the early and late figures can still differ by a few picoseconds.
            late = ("clock_to_output_late", pin, clock, rf)
            if late not in arcs:
                raise ValueError(f"no late flat figure for the clock-to-output arc of {pin} from {clock}, {rf}")
            offset = arcs[key]["derated"] - derate * arcs[late]["bare"]
            numbers = [derate * number + offset for number in numbers]
            used.add(key)
        elif timing_type in TREE_SIDES:
            numbers = [derates[TREE_SIDES[timing_type]] * number for number in numbers]
        else:
            raise ValueError(f"{pin}: timing type {timing_type} is not handled")
        moved.append(values.group(1) + ",".join(f"{number:.5f}" for number in numbers) + values.group(3))
    return moved


def derate_library(items, side, derates, arcs, comment, used):
    lines = []
    for kind, pin, content in items:
        if kind == "timing":
            lines += move_group(pin, content, side, derates, arcs, used)
            continue
        found = re.match(r"^library \((\w+)\) \{$", content)
        if found:
            content = f"library ({found.group(1)}_{side}) {{"
        elif re.match(r'^\s*comment\s*: "";$', content):
            content = f'  comment                        : "{comment}";'
        lines.append(content)
    if not any(line.startswith("library (") for line in lines):
        raise ValueError("the model has no library line")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="write_timing_model's bare model")
    parser.add_argument("--arcs", required=True, help="flat figure of each arc, bare and derated")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    args = parser.parse_args()

    derates, arcs = read_arcs(args.arcs)
    items = read_groups(args.model)
    used = set()
    libraries = {}
    for side in SIDES:
        comment = (f"{args.mode} mode, {args.corner} corner, {side} side: arcs moved to flat timing with"
                   f" set_timing_derate -early {derates['early']} -late {derates['late']}; read with"
                   f" read_liberty -{'min' if side == 'early' else 'max'}")
        libraries[side] = derate_library(items, side, derates, arcs, comment, used)

    # An arc that flat timing has and the model lacks would leave the integrator blind to it.
    # Nothing is written then, so that make does not take the libraries for done.
    missing = sorted(set(arcs) - used)
    for key in missing:
        print(f"FAIL  the model has no arc for flat {key[0]} of {key[1]} and {key[2]}, {key[3]}")
    if missing:
        return 1
    for side, path in (("early", args.early), ("late", args.late)):
        Path(path).write_text(libraries[side])
        print(f"wrote {path}")
    checks = sum(1 for key in used if key[0] in ("setup", "hold"))
    outputs = sum(1 for key in used if key[0].startswith("clock_to_output"))
    print(f"moved {checks} setup and hold figures and {outputs} clock-to-output tables to the derated flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
