"""Tabulates the Liberty models' port figures against the flat timing of the routed block."""

import argparse
import sys
from pathlib import Path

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
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, max",
    "clock_to_output_min": "clock to output, min",
}
SOURCES = ["model", "flat", "flat_ocv"]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of figures_SOURCE_CORNER.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {(source, corner): read_figures(Path(args.figures) / f"figures_{source}_{corner}.txt")
               for source in SOURCES for corner in CORNERS}
    keys = list(figures[("model", "slow")])
    for (source, corner), table in figures.items():
        if list(table) != keys:
            raise ValueError(f"figures_{source}_{corner}.txt lists other rows than figures_model_slow.txt")

    lines = []
    widths = [32, 22, 7, 7, 12, 13]
    rule = "  ".join("=" * width for width in widths)
    for corner in CORNERS:
        title = f"{corner.capitalize()} corner (ns)"
        lines += [title, "-" * len(title), "", rule]
        lines.append("  ".join(text.ljust(width) for text, width in
                               zip(["Ports", "Figure", "Model", "Flat", "Flat, 5% OCV", "Model - flat"], widths)).rstrip())
        lines.append(rule)
        for key in keys:
            model, flat, flat_ocv = (figures[(source, corner)][key] for source in SOURCES)
            if model is None and flat is None and flat_ocv is None and key[0] in ("scan_en", "scan_mode"):
                continue
            difference = "" if model is None or flat is None else f"{model - flat:+.3f}"
            cells = [GROUPS[key[0]], FIGURES[key[1]], shown(model), shown(flat), shown(flat_ocv), difference]
            lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
        lines += [rule, ""]

    # The symptom of a model written with several corners loaded
    slower = [key for key in keys if key[1] == "clock_to_output_max"
              and None not in (figures[("model", "slow")][key], figures[("model", "fast")][key])
              and figures[("model", "fast")][key] >= figures[("model", "slow")][key]]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    if slower:
        print(f"FAIL  the fast model's clock-to-output is not below the slow one's for {[key[0] for key in slower]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
