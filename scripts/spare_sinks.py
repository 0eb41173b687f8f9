"""Registers and bank pins of each clock region, traced from the clock ports through the trees."""

REGIONS = ("pclk", "sclk_a", "sclk_b")
REGISTER_PREFIXES = ("sg13g2_sdf", "sg13g2_df")


def center(box, unit):
    return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit


def clock_sinks(block, regions=REGIONS):
    """Region name to a list of (kind, name, x_um, y_um), kind 'register' or 'bank pin'.

    A bank belongs to the region of each of its clock pins, and its connected signal pins of that
    port (A_ or B_) are the region's bank pins.
    """
    unit = block.getDbUnitsPerMicron()
    sinks = {}
    for region in regions:
        points = []
        seen, todo = set(), [block.findBTerm(region).getNet()]
        while todo:
            net = todo.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    side = iterm.getMTerm().getName()[0]
                    for pin in inst.getITerms():
                        name = pin.getMTerm().getName()
                        if pin.getNet() is not None and name.startswith(side + "_") \
                                and pin.getSigType() not in ("POWER", "GROUND"):
                            points.append(("bank pin", f"{inst.getName()}/{name}", *center(pin.getBBox(), unit)))
                    continue
                if master.getName().startswith(REGISTER_PREFIXES):
                    points.append(("register", inst.getName(), *center(inst.getBBox(), unit)))
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        todo.append(output.getNet())
        sinks[region] = points
    return sinks
