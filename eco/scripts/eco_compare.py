#!/usr/bin/env python3
"""Table of sign-off slack before and after an ECO, from the two runs' report.json."""

import argparse
import json
import pathlib
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def fail(message):
    print(f"COMPARE FAIL: {message}")
    sys.exit(2)


def slack_items(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no slack check ({error})")
    found = {}
    for item in items:
        match = re.fullmatch(r"(\w+)/(\w+)/(\w+)", item["name"])
        if not match or match.group(1) not in CHECKS:
            continue
        value = re.match(r"(-?[0-9.e+-]+) ns \(at least 0\), (.*)$", item["text"])
        if not value:
            fail(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        found[match.groups()] = (float(value.group(1)), value.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the start layout's sign-off")
    parser.add_argument("--after", required=True, help="report.json of the ECO layout's sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = slack_items(args.before)
    after = slack_items(args.after)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (check, mode, corner)
                if key not in before and key not in after:
                    continue
                if key not in before or key not in after:
                    fail(f"{'/'.join(key)} is in one report only")
                old, _ = before[key]
                new, path = after[key]
                rows.append((mode, corner.split("_")[0], check, f"{old:+.3f}", f"{new:+.3f}",
                             f"{new - old:+.3f}", path.replace(" to ", " -> ")))
    if not rows:
        fail("no slack item to compare")

    header = ("Mode", "Corner", "Check", "Before", "After", "Change", "Worst path after")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"COMPARE PASS: {len(rows)} slack items in {args.out}")


if __name__ == "__main__":
    main()
