#!/usr/bin/env python3
"""Writes the design description of a patched copy with every path taken from the project root."""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--src", required=True, help="folder of the patched copy, from the project root")
parser.add_argument("--out", required=True, help="design description to write")
args = parser.parse_args()

source = pathlib.Path(args.src)
design = json.loads((source / "design.json").read_text())


def inside(path):
    moved = source / path
    if not moved.exists():
        raise SystemExit(f"eco_design: {moved} does not exist")
    return str(moved)


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
# The bench reads its cases from the folder that +cases gives, else from tests/cases
cases = inside("tests/cases")
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
design["model"] = inside(design["model"])

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {args.out} for {source}")
