"""Coupling of one net in an extracted SPEF, and copies of the SPEF with that net's parasitics edited"""

import argparse
import sys
from collections import defaultdict


def fail(message):
    print(f"ERROR sb_stream_spef: {message}")
    sys.exit(1)


def read(path):
    with open(path) as spef:
        lines = spef.readlines()
    names = {}
    sections = {}
    in_map = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            in_map = False
        if line.startswith("*D_NET"):
            current = [number, None]
            sections[line.split()[1]] = current
        elif line.startswith("*END") and current is not None:
            current[1] = number + 1
            current = None
    if not names or not sections:
        fail(f"{path}: no name map or no *D_NET section")
    return lines, names, sections


def plain(names, token):
    key, _, node = token.partition(":")
    name = names.get(key, key) if key.startswith("*") else key
    return name, node


def net_of(names, token):
    return plain(names, token)[0]


def find(names, sections, net):
    keys = [key for key, name in names.items() if name == net and key in sections]
    if len(keys) != 1:
        fail(f"net {net} has {len(keys)} *D_NET sections")
    return keys[0]


def capacitors(lines, start, end):
    entries = []
    in_cap = False
    for number in range(start, end):
        words = lines[number].split()
        if not words:
            continue
        if words[0].startswith("*"):
            in_cap = words[0] == "*CAP"
            continue
        if in_cap:
            entries.append((number, words))
    return entries


# Ground and coupling capacitance of a net, by aggressor net, in pF
def couplings(path, net):
    lines, names, sections = read(path)
    key = find(names, sections, net)
    start, end = sections[key]
    total = float(lines[start].split()[2])
    ground = 0.0
    coupled = defaultdict(float)
    for _, words in capacitors(lines, start, end):
        if len(words) == 3:
            ground += float(words[2])
        elif len(words) == 4:
            first, second = net_of(names, words[1]), net_of(names, words[2])
            other = second if first == net else first
            coupled[other] += float(words[3])
        else:
            fail(f"{path}: cannot read capacitor '{' '.join(words)}' of {net}")
    return total, ground, dict(coupled)


def show(arguments):
    total, ground, coupled = couplings(arguments.spef, arguments.net)
    before = couplings(arguments.against, arguments.net)[2] if arguments.against else {}
    print(f"net {arguments.net} total {total * 1e3:.3f} fF ground {ground * 1e3:.3f} fF "
          f"coupling {sum(coupled.values()) * 1e3:.3f} fF to {sum(1 for v in coupled.values() if v)} nets")
    rows = sorted(set(coupled) | set(before), key=lambda name: (-abs(coupled.get(name, 0) - before.get(name, 0)), -coupled.get(name, 0), name))
    for name in rows:
        now, then = coupled.get(name, 0.0), before.get(name, 0.0)
        if not now and not then:
            continue
        line = f"coupling {name} {now * 1e3:.3f} fF"
        if arguments.against:
            line += f" against {then * 1e3:.3f} fF, change {(now - then) * 1e3:+.3f} fF"
        print(line)


def write(path, lines):
    with open(path, "w") as spef:
        spef.writelines(lines)


def retotal(lines, start, end):
    total = sum(float(words[-1]) for _, words in capacitors(lines, start, end) if len(words) in (3, 4))
    words = lines[start].split()
    lines[start] = f"{words[0]} {words[1]} {total:g}\n"


# Coupling capacitors between the net and the aggressors leave both nets' sections
def drop(arguments):
    lines, names, sections = read(arguments.spef)
    victims = {arguments.net}
    aggressors = set(arguments.aggressor)
    dropped = 0.0
    touched = []
    for net in victims | aggressors:
        key = find(names, sections, net)
        start, end = sections[key]
        for number, words in capacitors(lines, start, end):
            if len(words) != 4:
                continue
            pair = {net_of(names, words[1]), net_of(names, words[2])}
            if pair & victims and pair & aggressors and len(pair) == 2:
                if net == arguments.net:
                    dropped += float(words[3])
                lines[number] = ""
        touched.append((start, end))
    if not dropped:
        fail(f"{arguments.net} has no coupling to {', '.join(sorted(aggressors))}")
    for start, end in touched:
        retotal(lines, start, end)
    write(arguments.out, lines)
    print(f"dropped {dropped * 1e3:.3f} fF of coupling between {arguments.net} and {', '.join(sorted(aggressors))}")


# The net's section is taken from another extraction and its nodes renamed into this file's name map
def replace(arguments):
    lines, names, sections = read(arguments.spef)
    other_lines, other_names, other_sections = read(getattr(arguments, "from"))
    keys = {name: key for key, name in names.items()}
    start, end = sections[find(names, sections, arguments.net)]
    other_start, other_end = other_sections[find(other_names, other_sections, arguments.net)]
    section = []
    for line in other_lines[other_start:other_end]:
        words = line.split()
        renamed = []
        for word in words:
            if word.startswith("*") and word[1:2].isdigit():
                name, node = plain(other_names, word)
                if name not in keys:
                    fail(f"{name} of the other extraction is not in {arguments.spef}")
                word = keys[name] + (":" + node if node else "")
            renamed.append(word)
        section.append(" ".join(renamed) + "\n")
    lines[start:end] = section
    write(arguments.out, lines)
    print(f"{arguments.net} takes its {float(other_lines[other_start].split()[2]) * 1e3:.3f} fF section "
          f"from {getattr(arguments, 'from')}")


# The net's section is left out, as an extraction that missed the net would read
def remove(arguments):
    lines, names, sections = read(arguments.spef)
    start, end = sections[find(names, sections, arguments.net)]
    del lines[start:end]
    write(arguments.out, lines)
    print(f"{arguments.net} has no section in {arguments.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
show_command = commands.add_parser("couplings")
show_command.add_argument("--spef", required=True)
show_command.add_argument("--net", required=True)
show_command.add_argument("--against")
show_command.set_defaults(run=show)
drop_command = commands.add_parser("drop")
drop_command.add_argument("--spef", required=True)
drop_command.add_argument("--net", required=True)
drop_command.add_argument("--aggressor", required=True, action="append")
drop_command.add_argument("--out", required=True)
drop_command.set_defaults(run=drop)
replace_command = commands.add_parser("replace")
replace_command.add_argument("--spef", required=True)
replace_command.add_argument("--net", required=True)
replace_command.add_argument("--from", required=True)
replace_command.add_argument("--out", required=True)
replace_command.set_defaults(run=replace)
remove_command = commands.add_parser("remove")
remove_command.add_argument("--spef", required=True)
remove_command.add_argument("--net", required=True)
remove_command.add_argument("--out", required=True)
remove_command.set_defaults(run=remove)
arguments = parser.parse_args()
arguments.run(arguments)
