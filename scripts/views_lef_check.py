"""Checks the block's LEF abstract against its DEF and merged GDS."""

import argparse
import re
import sys

import klayout.db as kdb

PIN_LAYER = "Metal4"
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DIE_LAYERS = ["TopVia2", "TopMetal2"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
              "TopVia2": 133, "TopMetal2": 134}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def report(ok, check, detail=""):
    if ok:
        print(f"PASS  {check}")
    else:
        print(f"FAIL  {check}: {detail}")
        failures.append(check)


class Macro:
    def __init__(self):
        self.name = None
        self.cell_class = None
        self.size = None
        self.foreign = None
        self.pins = {}
        self.obstructions = {}


def read_lef(path):
    """Reads the one macro of an abstract, refusing any statement it does not know."""
    macro = Macro()
    pin = None
    shapes = None
    layer = None
    section = []
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            keyword = words[0]
            context = section[-1] if section else None
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
                continue
            if keyword == "UNITS" and context is None:
                section.append("UNITS")
            elif keyword == "DATABASE" and context == "UNITS":
                continue
            elif keyword == "MACRO" and context is None:
                if macro.name is not None:
                    raise ValueError(f"line {number}: a second macro {words[1]}")
                macro.name = words[1]
                section.append("MACRO")
            elif keyword == "FOREIGN" and context == "MACRO":
                macro.foreign = (words[1], float(words[2]), float(words[3]))
            elif keyword == "CLASS" and context == "MACRO":
                macro.cell_class = " ".join(words[1:])
            elif keyword == "SIZE" and context == "MACRO" and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and context == "MACRO":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": {}}
                macro.pins[words[1]] = pin
                section.append("PIN")
            elif keyword == "DIRECTION" and context == "PIN":
                pin["direction"] = words[1]
            elif keyword == "USE" and context == "PIN":
                pin["use"] = words[1]
            elif keyword == "PORT" and context == "PIN":
                shapes = pin["shapes"]
                layer = None
                section.append("PORT")
            elif keyword == "OBS" and context == "MACRO":
                shapes = macro.obstructions
                layer = None
                section.append("OBS")
            elif keyword == "LAYER" and context in ("PORT", "OBS") and len(words) == 2:
                layer = words[1]
                shapes.setdefault(layer, [])
            elif keyword == "RECT" and context in ("PORT", "OBS") and layer and len(words) == 5:
                shapes[layer].append(tuple(float(value) for value in words[1:]))
            elif keyword == "END" and len(words) == 1 and context in ("PORT", "OBS"):
                section.pop()
            elif keyword == "END" and len(words) == 2 and context == "UNITS" and words[1] == "UNITS":
                section.pop()
            elif keyword == "END" and len(words) == 2 and context == "PIN" and words[1] == pin["name"]:
                section.pop()
            elif keyword == "END" and len(words) == 2 and context == "MACRO" and words[1] == macro.name:
                section.pop()
            elif keyword == "END" and len(words) == 2 and context is None and words[1] == "LIBRARY":
                section.append("DONE")
            else:
                raise ValueError(f"line {number}: unparsed '{line}'")
    if section != ["DONE"] or macro.name is None:
        raise ValueError(f"the file ends inside {section or 'nothing'}, without END LIBRARY")
    return macro


def read_def(path):
    """Die area, database units and the pins with their use, from a DEF's header and PINS section."""
    die = units = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = words[1]
                    pins[current] = "SIGNAL"
                if "USE" in words:
                    pins[current] = words[words.index("USE") + 1]
    if die is None or units is None or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    return [value / units for value in die], pins


def read_site(path, name):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^SITE\s+{name}\b(.*?)^END\s+{name}\b", text, re.S | re.M)
    size = match and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        raise ValueError(f"{path}: no SITE {name} with a SIZE")
    return float(size.group(1)), float(size.group(2))


def whole(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--site-lef", required=True)
    parser.add_argument("--site", default="CoreSite")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    die, def_pins = read_def(args.def_file)
    site = read_site(args.site_lef, args.site)
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    report(macro.cell_class == "BLOCK", "class", f"CLASS {macro.cell_class}")
    report(macro.size is not None and abs(macro.size[0] - width) < 1e-3 and abs(macro.size[1] - height) < 1e-3,
           "size", f"SIZE {macro.size} against the die's {width} x {height}")
    report(macro.foreign is not None and macro.foreign[1:] == (0.0, 0.0) and die[:2] == [0.0, 0.0],
           "origin", f"FOREIGN {macro.foreign}, die from {die[:2]}")
    report(macro.size is not None and whole(macro.size[0], site[0]) and whole(macro.size[1], site[1]),
           "site", f"SIZE {macro.size} is not a whole number of {args.site} sites {site}")

    # Pins
    signals = {name for name, use in def_pins.items() if use not in SUPPLIES.values()}
    lef_signals = {name for name, pin in macro.pins.items() if pin["use"] not in SUPPLIES.values()}
    report(lef_signals == signals, "signal pins",
           f"missing {sorted(signals - lef_signals)[:5]}, extra {sorted(lef_signals - signals)[:5]}")
    wrong_layer, off_edge = [], []
    for name in sorted(lef_signals):
        shapes = macro.pins[name]["shapes"]
        if set(shapes) != {PIN_LAYER} or not shapes[PIN_LAYER]:
            wrong_layer.append(f"{name} on {sorted(shapes)}")
        for rect in (rect for rects in shapes.values() for rect in rects):
            if abs(rect[3] - height) > 1e-3 or rect[0] < 0 or rect[2] > width:
                off_edge.append(f"{name} at {rect}")
    report(not wrong_layer, f"signal pins on {PIN_LAYER}", ", ".join(wrong_layer[:5]))
    report(not off_edge, "signal pins on the north edge", ", ".join(off_edge[:5]))

    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        report(pin is not None and pin["use"] == use and set(pin["shapes"]) == {SUPPLY_LAYER},
               f"{name} on {SUPPLY_LAYER}", f"{pin and pin['use']} on {pin and sorted(pin['shapes'])}")

    # Layers
    report(sorted(macro.obstructions) == sorted(OBSTRUCTION_LAYERS), "obstruction layers",
           f"{sorted(macro.obstructions)}")
    used = set(macro.obstructions) | {layer for pin in macro.pins.values() for layer in pin["shapes"]}
    report(not used & set(DIE_LAYERS), f"nothing on {' or '.join(DIE_LAYERS)}", f"{sorted(used & set(DIE_LAYERS))}")

    # Drawn metal against the abstract
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != macro.name:
        raise ValueError(f"{args.gds}: top cells {[cell.name for cell in tops]}, not {macro.name}")
    top = tops[0]
    dbu = layout.dbu
    extent = top.dbbox()
    inside = extent.left >= die[0] - 1e-3 and extent.bottom >= die[1] - 1e-3 and extent.right <= die[2] + 1e-3 \
        and extent.top <= die[3] + 1e-3
    report(inside, "GDS within the die", f"extent {extent}")
    print(f"READBACK gds {'PASS' if inside else 'FAIL'}: KLayout read top cell {top.name} with {layout.cells()} cells, "
          f"extent {extent} um")

    def abstract_region(layer):
        region = kdb.Region()
        rects = list(macro.obstructions.get(layer, []))
        for pin in macro.pins.values():
            rects += pin["shapes"].get(layer, [])
        for rect in rects:
            region.insert(kdb.Box(*(round(value / dbu) for value in rect)))
        return region

    # Flattening the cells' metal takes minutes, so each instance is first tested by its extent on
    # the layer and only the parts of it outside the abstract are compared shape by shape
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            drawn_shapes = 0
        else:
            drawn_shapes = sum(1 for _ in top.begin_shapes_rec(index).each()) if layer in DIE_LAYERS else \
                (0 if top.bbox(index).empty() else 1)
        if layer in DIE_LAYERS:
            report(drawn_shapes == 0, f"no {layer} drawn", f"{drawn_shapes} shapes")
            continue
        if not drawn_shapes:
            report(False, f"{layer} drawn", "no shapes in the GDS")
            continue
        abstract = abstract_region(layer)
        extents = kdb.Region(top.shapes(index))
        for instance in top.each_inst():
            extents.insert(instance.bbox(index))
        suspect = extents - abstract
        uncovered = kdb.Region()
        for piece in suspect.each_merged():
            near = kdb.Region(top.begin_shapes_rec_touching(index, piece.bbox()))
            uncovered += (near & kdb.Region(piece)) - abstract
        box = uncovered.bbox().to_dtype(dbu)
        report(uncovered.is_empty(), f"{layer} covered by the abstract",
               f"{uncovered.count()} pieces uncovered, within {box}")

    # Supply pins are the straps themselves
    straps = kdb.Region(top.begin_shapes_rec(layout.find_layer(GDS_LAYERS[SUPPLY_LAYER], 0)))
    for name in SUPPLIES:
        pin = macro.pins.get(name)
        if pin is None:
            continue
        region = kdb.Region()
        for rect in pin["shapes"].get(SUPPLY_LAYER, []):
            region.insert(kdb.Box(*(round(value / dbu) for value in rect)))
        report(not region.is_empty() and (region - straps).is_empty(), f"{name} pins lie on drawn straps",
               f"{(region - straps).count()} pieces off the drawn {SUPPLY_LAYER}")

    print(f"LEF CHECK {'FAIL' if failures else 'PASS'}: {macro.name}, {len(lef_signals)} signal pins, "
          f"{sum(len(rects) for rects in macro.obstructions.values())} obstructions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
