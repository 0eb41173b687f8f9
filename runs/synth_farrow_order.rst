Trial synthesis and the Farrow order
====================================

The whole design was synthesised at both Farrow orders with the flow's synthesis script
(``flow/synth.tcl``: yosys generic synthesis, ``dfflibmap`` and ABC with ``abc_area.script`` on
the slow library, SRAMs as black boxes). Logic cells are all kit cells except buffers and tie
cells.

==================  ============  ===========  ======  ============  =================
Run                 FARROW_ORDER  Logic cells  Flops   All cells     Area with macros
==================  ============  ===========  ======  ============  =================
plain multipliers   3             45,678       4,168   94,048        3.221 mm2
Booth multipliers   3             36,668       4,201   76,068        3.073 mm2
Booth multipliers   2             29,934       4,117   38,227        2.644 mm2
==================  ============  ===========  ======  ============  =================

Each multiplier of the resampler costs about 2,400 cells as an array and 1,700 with Booth
recoding, so ``synth -booth`` is now part of the flow. With Booth recoding the quadratic
resampler comes nearest the planned 32,000 logic cells, 2,066 below it, against 4,668 above it
for the cubic one. ``FARROW_ORDER`` is therefore 2. Throughput does not change, because the
resampler still takes one sample per cycle, and the latency is the same because the quadratic
datapath keeps the cubic one's stages.

The large buffer count of the cubic run comes from ABC's buffering for the 9.708 ns target on the
deeper multiplier trees, not from the logic.
