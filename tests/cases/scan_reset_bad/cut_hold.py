#!/usr/bin/env python3
"""Copy a netlist with the scan_mode hold at one reset synchroniser's output cut."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift_sim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--sync", default="sclk_a_out_rst_sync_n_scan")
    args = parser.parse_args()

    source = Path(args.netlist)
    instances, aliases = scan_shift_sim.read_netlist(source)
    if args.sync not in instances:
        sys.exit(f"no instance {args.sync} in {source}")

    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[root(pins[pin])] = name

    # scan_mode through buffers and inverters alone
    def from_scan_mode(net):
        for _ in range(16):
            net = root(net)
            if net == "scan_mode":
                return True
            name = drivers.get(net)
            if name is None or not re.match(r"sg13g2_(buf|inv)", instances[name][0]):
                return False
            net = instances[name][1]["A"]
        return False

    # The gate that takes the synchroniser's output and scan_mode
    output = root(instances[args.sync][1]["Q"])
    holds = []
    for name, (cell, pins) in instances.items():
        inputs = {pin: root(net) for pin, net in pins.items() if pin not in ("X", "Y")}
        if output in inputs.values() and any(from_scan_mode(net) for net in inputs.values() if net != output):
            holds.append(name)
    if len(holds) != 1:
        sys.exit(f"{args.sync}/Q reaches {len(holds)} gates with scan_mode, not one: {holds}")
    hold = holds[0]
    cell, pins = instances[hold]
    out_pin = "X" if "X" in pins else "Y"

    # A buffer of the same name takes its place, so the clears see the raw synchroniser output
    statements = source.read_text().split(";")
    head = re.compile(r"\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    found = [index for index, statement in enumerate(statements)
             if (match := head.match(statement)) and scan_shift_sim.clean(match[2]) == hold]
    if len(found) != 1:
        sys.exit(f"{hold} appears {len(found)} times in {source}")
    statement = statements[found[0]]
    match = head.match(statement)
    nets = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement))
    input_net = next(net for pin, net in nets.items() if root(scan_shift_sim.clean(net)) == output)
    statements[found[0]] = f"\n sg13g2_buf_1 {match[2]} (.A({input_net}),\n    .X({nets[out_pin]}))"

    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(";".join(statements))
    print(f"{hold} ({cell}) is now a buffer from {scan_shift_sim.clean(input_net)} to "
          f"{scan_shift_sim.clean(nets[out_pin])}: the clears behind it see {args.sync} without scan_mode")


if __name__ == "__main__":
    main()
