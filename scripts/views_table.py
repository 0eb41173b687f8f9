"""Tabulates the Liberty models' port figures against the flat timing of the routed block.

The models carry the 5% on-chip variation, so each model figure must match flat timing with the
SDC's derates within LIMIT. Setup and the late clock-to-output come from the late library, hold
and the early clock-to-output from the early one.
"""

import argparse
import sys
from pathlib import Path

# Largest difference allowed between a model and flat timing with the derates, in ns
LIMIT = 0.005

GROUPS = {
    "packet_inputs": "s_axis_tdata, tvalid, tlast",
    "s_axis_tready": "s_axis_tready",
    "sa_outputs": "sa_data, sa_valid, sa_stream",
    "sb_outputs": "sb_data, sb_valid, sb_stream",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
    "rst_n": "rst_n",
    "scan_en": "scan_en",
    "scan_mode": "scan_mode",
}
FIGURES = {
    "setup": ("setup", "late"),
    "hold": ("hold", "early"),
    "clock_to_output_max": ("clock to output, late", "late"),
    "clock_to_output_min": ("clock to output, early", "early"),
}
SOURCES = ["model", "flat", "flat_ocv"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]


def read_figures(path):
    figures = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in GROUPS or words[1] not in FIGURES:
                raise ValueError(f"{path}:{number}: unparsed '{line.rstrip()}'")
            figures[(words[0], words[1])] = None if words[2] == "-" else float(words[2])
    if not figures:
        raise ValueError(f"{path}: empty")
    return figures


def shown(value):
    return "no arc" if value is None else f"{value:.3f}"


def row(cells, widths):
    return "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of figures_SOURCE_MODE_CORNER.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    figures = {(source, case): read_figures(Path(args.figures) / f"figures_{source}_{case[0]}_{case[1]}.txt")
               for source in SOURCES for case in cases}
    keys = list(figures[("model", cases[0])])
    for (source, case), table in figures.items():
        if list(table) != keys:
            raise ValueError(f"figures_{source}_{case[0]}_{case[1]}.txt lists other rows than "
                             f"figures_model_{cases[0][0]}_{cases[0][1]}.txt")

    lines = []
    failures = []
    worst = {}
    widths = [28, 22, 7, 7, 7, 12, 12]
    rule = "  ".join("=" * width for width in widths)
    for mode, corner in cases:
        title = f"{mode} mode, {corner} corner (ns)"
        lines += [title, "-" * len(title), "", rule]
        lines.append(row(["Ports", "Figure", "Library", "Model", "Flat", "Flat, 5% OCV", "Model - OCV"], widths))
        lines.append(rule)
        for key in keys:
            model, flat, flat_ocv = (figures[(source, (mode, corner))][key] for source in SOURCES)
            if model is None and flat is None and flat_ocv is None and key[0] in ("scan_en", "scan_mode"):
                continue
            figure, side = FIGURES[key[1]]
            where = f"{mode} {corner} {GROUPS[key[0]]} {figure}"
            difference = ""
            if (model is None) != (flat_ocv is None):
                failures.append(f"{where}: model {shown(model)}, flat with OCV {shown(flat_ocv)}")
            elif model is not None:
                difference = f"{model - flat_ocv:+.3f}"
                if abs(model - flat_ocv) > LIMIT:
                    failures.append(f"{where}: model {model:.3f} differs from flat with OCV {flat_ocv:.3f}"
                                    f" by more than {LIMIT} ns")
                if abs(model - flat_ocv) >= abs(worst.get((mode, corner, side), (0.0, ""))[0]):
                    worst[(mode, corner, side)] = (model - flat_ocv, f"{GROUPS[key[0]]}, {figure}")
            cells = [GROUPS[key[0]], figure, side, shown(model), shown(flat), shown(flat_ocv), difference]
            lines.append(row(cells, widths))
        lines += [rule, ""]

    title = "Largest difference from flat timing with 5% OCV"
    lines += [title, "-" * len(title), ""]
    summary_widths = [6, 6, 5, 11, 50]
    summary_rule = "  ".join("=" * width for width in summary_widths)
    lines += [summary_rule, row(["Mode", "Corner", "Side", "Model - OCV", "Ports, figure"], summary_widths),
              summary_rule]
    for mode, corner in cases:
        for side in ("early", "late"):
            if (mode, corner, side) not in worst:
                failures.append(f"{mode} {corner}: no {side} figure to compare")
                continue
            difference, where = worst[(mode, corner, side)]
            lines.append(row([mode, corner, side, f"{difference:+.3f}", where], summary_widths))
    lines += [summary_rule, ""]

    # The symptom of a model written with several corners loaded
    for mode in MODES:
        for key in keys:
            slow, fast = (figures[("model", (mode, corner))][key] for corner in CORNERS)
            if key[1] == "clock_to_output_max" and None not in (slow, fast) and fast >= slow:
                failures.append(f"{mode} {GROUPS[key[0]]}: the fast model's late clock-to-output {fast:.3f}"
                                f" is not below the slow one's {slow:.3f}")

    # A failed table is not written, so that make does not take it for done
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
