Detailed routing and the first GDS
==================================

The routed database from the global routing pass went through filler placement (plain fillers,
164,784 of them) and TritonRoute with four threads. It converged in seven iterations and 36
minutes::

    [INFO DRT-0199]   Number of violations = 12014.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 4302.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 2.         (iteration 5)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

``flow/final.tcl`` wrote the DEF and netlist, and ``flow/gds.py`` streamed them with the kit's
cell and SRAM layouts into a 53 MB GDS of 245 cells, with the via cells present and no empty or
orphan cell. The routed design holds 38,961 cells (615,234 um2) besides the fillers and banks.

Timing on the routed database with OpenRCX extraction (the kit's pattern rules, one corner)
differs sharply from the flow's estimates. Clock wires are far faster than the placement
estimate took them to be, so the pclk insertion that looked like 2.82 ns after the clock tree
stage is 0.93 to 1.40 ns here, and setup passes everywhere. Hold now fails at the bank inputs,
whose 0.8 ns library hold time the earlier repair had covered with a later macro clock::

    u_bank_s0_odd.u_macro/A_DIN[8]     2.142    1.824   -0.318 (VIOLATED)
    u_bank_s1_even.u_macro/B_ADDR[9]   2.336    2.058   -0.278 (VIOLATED)
    u_bank_s3_even.u_macro/B_ADDR[0]   2.239    1.891   -0.348 (VIOLATED)

=====================  ===============  =============  ==============  ==============
Mode, corner           pclk setup       sclk setup     worst hold      hold violators
=====================  ===============  =============  ==============  ==============
func, slow             +1.891 ns        +6.669 ns      -0.348 ns       88
func, fast                                             -0.162 ns       88
shift, slow            +27.355 ns                      -0.348 ns       88
shift, fast                                            -0.162 ns       90
=====================  ===============  =============  ==============  ==============

The flow's estimates (``setRC.tcl`` for placement and the tree, the layer values for global
routing) must be brought in line with extraction before hold repair can be trusted, or hold has
to be repaired on extracted parasitics ahead of detailed routing. Until then the hold cell count
(about 400 so far, against the 1,400 budgeted) says little. Not run: sign-off on this layout
(DRC, LVS, antenna, IR drop and timing at its own corners), and the SRAM antenna protection.
