#!/usr/bin/env python3
"""Cuts the hand-off timing reports down to short excerpts for runs/reports."""

import argparse
import pathlib
import re
import sys

NUMBER = r"-?\d+\.\d+"
SUMMARY = re.compile(rf"(func|shift)\s+(slow|fast)\s+(max|min)\s+(\S+)\s+wns\s+({NUMBER})\s+tns\s+({NUMBER})"
                     r"\s+violators\s+(\d+)")
SLACK = re.compile(rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)")

CLOCK_LINES = [
    r"Clock trees of \S+ \(\S+\), parasitics: .+",
    r"Late arrival of the rising edge .+",
    r"Limits: insertion delay \S+ ns, skew \S+ ns\.",
    r"Mode\s+Corner\s+Clock\s+Sinks\s+Min\s+Mean\s+Max\s+Skew",
    rf"(?P<row>(func|shift)\s+(slow|fast))\s+\S+\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}",
    r"(func|shift) (slow|fast) \S+: earliest \S+, latest \S+",
    r"Spare flip-flops off the trees, clock pins tied and reached by no clock: .+",
    r"(?P<skip>Sessions took \d+ s)",
    r"ERROR .+",
    r"(?P<verdict>CLOCK (PASS|FAIL: .+))",
]
VALUE = rf"({NUMBER}|-)"
RESET_LINES = [
    r"Reset timing of \S+ \(\S+\), func mode, parasitics: .+",
    r"Slack in ns, limit .+",
    r"Bound: .+",
    r"Corner\s+Clock\s+Pins\s+Tied\s+Recovery\s+Slack\s+Removal\s+Slack\s+Bound\s+Slack",
    rf"(?P<row>slow|fast)\s+\S+\s+\d+\s+\d+\s+\d+\s+{VALUE}\s+\d+\s+{VALUE}\s+\d+\s+{VALUE}",
    r"(slow|fast) \S+ (recovery|removal|bound): worst at \S+, from .+",
    r"(?P<skip>Sessions took \d+ s)",
    r"ERROR .+",
    r"(?P<verdict>RESET (PASS|FAIL: .+))",
]


class ReportError(Exception):
    """A report that is missing or cannot be read."""


def read(path):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    return path.read_text().splitlines()


# Slack

def read_summary(path, mode, corner):
    rows = []
    for number, line in enumerate(read(path), start=1):
        match = SUMMARY.fullmatch(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        if match.group(1, 2) != (mode, corner):
            raise ReportError(f"{path}:{number}: a {match.group(1)} {match.group(2)} line "
                              f"in the {mode} {corner} report")
        rows.append(line)
    checks = {SUMMARY.fullmatch(line).group(3) for line in rows}
    expected = {"max", "min"} if corner == "slow" else {"min"}
    if checks != expected:
        raise ReportError(f"{path}: checks {sorted(checks)}, expected {sorted(expected)}")
    return rows


def read_paths(path):
    """Every path of a report_checks listing: group, type, slack, start, end and its lines."""
    lines = read(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{path}: no path")
    warnings = []
    for number, line in enumerate(lines[:starts[0]], start=1):
        if re.fullmatch(r"\[WARNING STA-\d+\] .+", line):
            warnings.append(line)
        elif line.strip():
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    paths = []
    for first, end in zip(starts, starts[1:] + [len(lines)]):
        block = lines[first:end]
        fields = {}
        for index, line in enumerate(block[:8]):
            match = re.fullmatch(r"(Startpoint|Endpoint|Path Group|Path Type): (.+)", line)
            if match:
                fields[match.group(1)] = match.group(2).split(" (")[0]
        slacks = [SLACK.fullmatch(line) for line in block if SLACK.fullmatch(line)]
        if len(fields) != 4 or len(slacks) != 1:
            raise ReportError(f"{path}:{first + 1}: unparsed path")
        while block and not block[-1].strip():
            block.pop()
        paths.append({"group": fields["Path Group"], "type": fields["Path Type"],
                      "slack": float(slacks[0].group(1)), "start": fields["Startpoint"],
                      "end": fields["Endpoint"], "lines": block})
    return paths, warnings


def slack_excerpt(folder, cases, header):
    summary = []
    worst = []
    setup = None
    warnings = []
    for case in cases:
        mode, corner = case.split("_")
        rows = read_summary(folder / case / f"timing_{case}.txt", mode, corner)
        summary += rows
        paths, found = read_paths(folder / case / f"paths_{case}.txt")
        warnings += [line for line in found if line not in warnings]
        groups = {}
        for path in paths:
            key = (path["type"], path["group"])
            if key not in groups or path["slack"] < groups[key]["slack"]:
                groups[key] = path
        for (check, group), path in sorted(groups.items()):
            worst.append(f"{mode:<5} {corner:<4} {check:<3} {group:<13} {path['slack']:8.3f}  "
                         f"{path['start']} -> {path['end']}")
            if check == "max" and (setup is None or path["slack"] < setup["slack"]):
                setup = dict(path, case=case)

        # The worst path of each clock group must be the summary's wns
        for row in rows:
            match = SUMMARY.fullmatch(row)
            key = (match.group(3), match.group(4))
            if key not in groups:
                raise ReportError(f"{case}: no path listed for {match.group(3)} {match.group(4)}")
            if abs(groups[key]["slack"] - float(match.group(5))) > 0.0015:
                raise ReportError(f"{case}: {key[0]} {key[1]} wns {match.group(5)} but worst path "
                                  f"{groups[key]['slack']:.3f}")
    if setup is None:
        raise ReportError("no setup path in any report")
    return [
        header,
        "# Mode, corner, check (max setup, min hold), path group: worst slack and total negative slack in",
        "# ns and the number of endpoints below 0, on parasitics extracted at each corner",
        *summary,
        "",
        "# Worst path of each path group: slack in ns, startpoint -> endpoint",
        *worst,
        *(["", "# Warnings above the path listings"] + warnings if warnings else []),
        "",
        f"# Worst setup path ({setup['case'].replace('_', ' ')})",
        *setup["lines"],
    ]


# Clock trees and resets

def section(path, start, patterns, corners):
    lines = read(path)
    first = [index for index, line in enumerate(lines) if line.startswith(start)]
    if len(first) != 1:
        raise ReportError(f"{path}: {len(first)} lines begin with '{start}'")
    kept = []
    rows = set()
    verdict = None
    for number, line in enumerate(lines[first[0]:], start=first[0] + 1):
        for pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        groups = match.groupdict()
        if groups.get("row"):
            rows.add(" ".join(groups["row"].split()))
        if groups.get("verdict"):
            verdict = line
        if not groups.get("skip"):
            kept.append(line)
    if verdict is None or kept[-1] != verdict:
        raise ReportError(f"{path}: no verdict at the end")
    missing = [corner for corner in corners if corner not in rows]
    if missing:
        raise ReportError(f"{path}: no rows for {', '.join(missing)}")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of make handoff-reports")
    parser.add_argument("--cases", nargs="+", required=True, help="mode_corner folders of the slack reports")
    parser.add_argument("--run", required=True, help="run that made the final database")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--out", required=True, help="folder of the excerpts")
    args = parser.parse_args()

    folder = pathlib.Path(args.reports)
    if not args.run or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print("EXCERPT FAIL: the run needs a name and a commit (HANDOFF_RUN, HANDOFF_COMMIT)")
        return 2
    made = f"run {args.run}, commit {args.commit} (make handoff-reports on its final database)"
    try:
        excerpts = {
            "handoff_slack.txt": slack_excerpt(
                folder, args.cases, f"# Slack by mode, corner and path group of {made}"),
            "handoff_clock.txt": [f"# Clock trees of {made}"] + section(
                folder / "clock_report.txt", "Clock trees of", CLOCK_LINES,
                ["func slow", "func fast", "shift slow", "shift fast"]),
            "handoff_reset.txt": [f"# Reset recovery and removal of {made}"] + section(
                folder / "reset_report.txt", "Reset timing of", RESET_LINES, ["slow", "fast"]),
        }
    except ReportError as error:
        print(f"EXCERPT FAIL: {error}")
        return 2

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, lines in excerpts.items():
        (out / name).write_text("\n".join(lines) + "\n")
        print(f"{out / name}: {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
