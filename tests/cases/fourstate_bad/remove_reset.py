#!/usr/bin/env python3
"""Copy an RTL file with the reset assignment of one register removed."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file, e.g. rtl/difrx_port.sv")
    parser.add_argument("register", help="register whose reset goes, e.g. slot")
    parser.add_argument("copy", help="file to write")
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines(keepends=True)

    # The reset value is the register's first assignment after an 'if (!rst_n)'
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]+;\s*$")
    in_reset = False
    hits = []
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and pattern.match(line):
            hits.append(number)
    if len(hits) != 1:
        sys.exit(f"expected one reset assignment of {args.register} in {args.source}, found {len(hits)}")

    print(f"{args.source}:{hits[0] + 1}: removed '{lines[hits[0]].strip()}'")
    del lines[hits[0]]
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text("".join(lines))


if __name__ == "__main__":
    main()
