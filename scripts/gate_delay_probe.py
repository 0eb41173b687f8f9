#!/usr/bin/env python3
"""Whether Icarus runs the kit cells' timing checks: one sg13g2_dfrbpq_1 with an SDF that gives it
setup, hold, recovery and removal, and a D edge, a clear release and a clock inside them.

The delay bench watches setup and hold itself because Icarus does not run them. This probe
fails if that changes, so that the watch and the exclusions are looked at again."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_delay_prepare  # noqa: E402

BENCH = r"""
`timescale 1ps/1ps
module probe;
  reg clk = 0, d = 0, reset_n = 0;
  wire q;
  sg13g2_dfrbpq_1 flop (.Q(q), .CLK(clk), .D(d), .RESET_B(reset_n));
  initial begin
    $sdf_annotate("probe.sdf", probe);
    #1000 reset_n = 1;
    #1000 d = 1;
    #3000 clk = 1;
    #5000 clk = 0;
    // setup: D falls 100 ps before the clock, inside 300 ps of setup
    #4900 d = 0;
    #100 clk = 1;
    #5000 clk = 0;
    // hold: D rises 50 ps after the clock, inside 200 ps of hold
    #5000 clk = 1;
    #50 d = 1;
    #4950 clk = 0;
    // recovery: the clear releases 100 ps before the clock, inside 300 ps of recovery
    #2000 reset_n = 0;
    #2900 reset_n = 1;
    #100 clk = 1;
    #5000 clk = 0;
    #1000;
    $display("PROBE notifier %b q %b", flop.notifier, q);
    $finish;
  end
  always @(flop.notifier) if ($time > 0) $display("PROBE notifier changed to %b at %0d ps", flop.notifier, $time);
  always @(q) $display("PROBE q %b at %0d ps", q, $time);
endmodule
"""

SDF = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "probe")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL (CELLTYPE "sg13g2_dfrbpq_1") (INSTANCE flop)
  (DELAY (ABSOLUTE
   (IOPATH CLK Q (0.300:0.300:0.300) (0.300:0.300:0.300))
   (IOPATH RESET_B Q () (0.200:0.200:0.200))
  ))
  (TIMINGCHECK
   (SETUPHOLD (posedge D) (posedge CLK) (0.300:0.300:0.300) (0.200:0.200:0.200))
   (SETUPHOLD (negedge D) (posedge CLK) (0.300:0.300:0.300) (0.200:0.200:0.200))
   (RECREM (posedge RESET_B) (posedge CLK) (0.300:0.300:0.300) (0.200:0.200:0.200))
  )
 )
)
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    models = gate_delay_prepare.write_models(args.out)
    (args.out / "probe.v").write_text(BENCH)
    (args.out / "probe.sdf").write_text(SDF)

    built = subprocess.run(["iverilog", "-gspecify", "-o", "probe.vvp", "-s", "probe", "probe.v"]
                           + [str(path.resolve()) for path in models[:2]],
                           cwd=args.out, capture_output=True, text=True)
    compiled = built.stdout + built.stderr
    if built.returncode != 0:
        print(compiled)
        print("PROBE ERROR: the probe did not compile")
        return 2
    ran = subprocess.run(["vvp", "-n", "probe.vvp"], cwd=args.out, capture_output=True, text=True)
    output = ran.stdout + ran.stderr
    (args.out / "probe.log").write_text(compiled + output)

    ignored = "Timing checks are not supported" in compiled
    copies = "Delayed reference and data signals become copies" in compiled
    sdf_ignored = "TIMINGCHECK not supported" in output
    changed = re.findall(r"PROBE notifier changed", output)
    unknown = re.search(r"PROBE q x", output)
    print(f"compiler: timing checks {'ignored' if ignored else 'kept'}, delayed signals "
          f"{'plain copies' if copies else 'delayed'}; SDF TIMINGCHECK {'ignored' if sdf_ignored else 'annotated'}; "
          f"notifier changed {len(changed)} times; Q {'went' if unknown else 'never went'} to X")
    print("\n".join(line for line in output.splitlines() if line.startswith("PROBE q")))
    if changed or unknown or not ignored:
        print("PROBE FAIL: Icarus now runs timing checks; the bench's watch and exclusions need a new look")
        return 1
    print("PROBE PASS: Icarus runs no $setuphold or $recrem and never changes a notifier; "
          "a flip-flop takes whatever D holds at its clock edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
