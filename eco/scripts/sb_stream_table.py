"""Tables of sb_stream's clock-to-output over the trace cases, from each case's figures.txt"""

import sys
from pathlib import Path

REGISTER = "sb_stream$_DFF_PN0_"
BUFFER = "output13867"


def fail(message):
    print(f"ERROR sb_stream_table: {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    paths, nets = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0] != "TRACE":
            fail(f"{path}: cannot read '{line}'")
        label, corner, kind = words[1:4]
        if kind == "net":
            nets[corner] = dict(zip(words[5::2], words[6::2]))
            continue
        if kind not in ("max", "min") or words[4] != "slack" or words[6] != "clock" or words[8] != "reference":
            fail(f"{path}: cannot read '{line}'")
        figures = {"slack": float(words[5]), "clock": float(words[7]), "reference": words[9],
                   "reference_arrival": float(words[10])}
        figures.update({pin: float(time) for pin, time in zip(words[11::2], words[12::2])})
        for pin in (f"{REGISTER}/Q", f"{BUFFER}/A", f"{BUFFER}/X", "sb_stream"):
            if pin not in figures:
                fail(f"{path}: no arrival at {pin} in the {corner} {kind} path")
        paths[corner, kind] = figures
    for corner in ("slow", "fast"):
        for kind in ("max", "min"):
            if (corner, kind) not in paths:
                fail(f"{path}: no {corner} {kind} path")
        if corner not in nets:
            fail(f"{path}: no {corner} net figures")
    return label, paths, nets


def stages(figures):
    return {
        "clock": figures["clock"],
        "clock to Q": figures[f"{REGISTER}/Q"] - figures["clock"],
        "Q net": figures[f"{BUFFER}/A"] - figures[f"{REGISTER}/Q"],
        "buffer": figures[f"{BUFFER}/X"] - figures[f"{BUFFER}/A"],
        "port net": figures["sb_stream"] - figures[f"{BUFFER}/X"],
    }


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


cases = [read(path) for path in sys.argv[1:]]
if not cases:
    fail("no figures given")
base_label, base, _ = cases[0]

print(f"Late arrival at sb_stream (ns) and its change against {base_label} (ps), func")
rows = []
for label, paths, nets in cases:
    row = [label, nets["slow"]["total"]]
    for corner in ("slow", "fast"):
        arrival = paths[corner, "max"]["sb_stream"]
        row += [f"{arrival:.4f}", f"{(arrival - base[corner, 'max']['sb_stream']) * 1e3:+.1f}"]
    rows.append(row)
print(table(["Case", "Q net, slow (pF)", "Slow", "Change", "Fast", "Change"], rows))

print(f"\nStages of the slow late path (ns) and their change against {base_label} (ps)")
names = list(stages(base["slow", "max"]))
rows = []
for label, paths, _ in cases:
    here, there = stages(paths["slow", "max"]), stages(base["slow", "max"])
    rows.append([label] + [f"{here[name]:.4f} ({(here[name] - there[name]) * 1e3:+.1f})" for name in names])
print(table(["Case"] + names, rows))

print("\nSlack at sb_stream (ns) and the budget's reference pin with its late arrival, func")
rows = []
for label, paths, _ in cases:
    rows.append([label] + [f"{paths[corner, kind]['slack']:.3f}" for kind in ("max", "min") for corner in ("slow", "fast")]
                + [paths["slow", "max"]["reference"],
                   f"{paths['slow', 'max']['reference_arrival']:.3f}, {paths['fast', 'max']['reference_arrival']:.3f}"])
print(table(["Case", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast", "Reference pin", "Slow, fast"], rows))
