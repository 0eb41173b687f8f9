"""Plants three faults in a copy of the block's LEF abstract: one signal pin on TopMetal2, one
pin 10 um below the north edge, and the largest Metal1 obstruction left out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    lines = lef.read().split("\n")

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;\s*)$")


def pin_rect(name):
    start = lines.index(f"  PIN {name}")
    for number in range(start, len(lines)):
        if RECT.match(lines[number]):
            return number
    raise SystemExit(f"no RECT in pin {name}")


# Pin on the die's layer
rect = pin_rect("s_axis_tvalid")
if lines[rect - 1].strip() != "LAYER Metal4 ;":
    raise SystemExit(f"s_axis_tvalid is not on Metal4: {lines[rect - 1]}")
lines[rect - 1] = lines[rect - 1].replace("Metal4", "TopMetal2")

# Pin off the north edge
rect = pin_rect("sa_valid")
head, left, bottom, right, top, tail = RECT.match(lines[rect]).groups()
lines[rect] = f"{head}{left} {float(bottom) - 10:.2f} {right} {float(top) - 10:.2f}{tail}"

# Obstruction gone
obstruction = lines.index("  OBS")
layer = None
largest, largest_area = None, 0.0
for number in range(obstruction, len(lines)):
    words = lines[number].split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    match = RECT.match(lines[number])
    if match and layer == "Metal1":
        left, bottom, right, top = (float(value) for value in match.groups()[1:5])
        if (right - left) * (top - bottom) > largest_area:
            largest, largest_area = number, (right - left) * (top - bottom)
if largest is None:
    raise SystemExit("no Metal1 obstruction")
del lines[largest]

with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"wrote {target}: s_axis_tvalid on TopMetal2, sa_valid 10 um below the north edge, "
      f"a {largest_area:.0f} um2 Metal1 obstruction removed")
