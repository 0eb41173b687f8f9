Clock trees: first trial
========================

The clock tree stage (``make cts``) builds the three functional trees with TritonCTS, re-reads the
SDC with the tree built so that port budgets count from the mean arrival, repairs setup and then
hold at the slow and fast corners in func mode, and repairs hold again with the shift SDC. The
builder splits each clock into a macro tree (the eight write ports on pclk, four read ports on
each sample clock) and a register tree, and gives each Farrow clock gate its own subtree.

The first trees missed the 2.7 ns insertion limit on pclk by half a nanosecond. The expanded clock
path of the latest pclk register showed where it went::

     1    0.238    0.302    0.501    0.501 ^ pclk (in)
     2    0.146    0.468    0.704    1.205 ^ u_pclk_mux.u_mux/X (sg13g2_mux2_2)
     1    0.018    0.053    0.383    1.588 ^ clkbuf_regs_0_pclk/X (sg13g2_buf_16)
    ...  ten more buffer levels ...
     7    0.042    0.057    0.258    3.149 ^ clkbuf_leaf_291_pclk_root_regs/X (sg13g2_buf_8)

Global placement leaves the muxes beside the scan_clk pin at the top of the die, and moving them
to the centre of their registers (as the floorplan intends) did not shorten the path by itself,
because the 1 mm wire from the pin is then driven by the port's own buf_4 and loads the mux's
input. A buf_16 at each clock pin (pclk, sclk_a, sclk_b and scan_clk) now drives that wire, and
``CTS_BUFFER_DISTANCE`` went from 100 to 200 um.

=================================  ==========  ==========  ==========  ============
Trees                              pclk max    sclk_a max  sclk_b max  Hold buffers
=================================  ==========  ==========  ==========  ============
muxes where placement left them    3.19 ns     2.33 ns     2.33 ns     36 + 85
muxes at the register centre       3.15 ns     2.41 ns     2.22 ns     239 + 87
and 200 um between buffers         3.03 ns     2.54 ns     2.56 ns     124
and a buf_16 at each clock pin     2.82 ns     2.12 ns     1.93 ns     249 + 100
=================================  ==========  ==========  ==========  ============

Latencies are the tree builder's own report at the slow corner with placement parasitics; hold
buffers are for func and then shift. With the last trees every hold check passes at both corners
in both modes (worst +0.037 ns, shift, fast) and pclk setup is at -0.038 ns with 8 violators.

These latencies rest on the placement estimate of the clock wires. After detailed routing,
OpenRCX extraction put the pclk insertion at 0.93 to 1.40 ns (see the detailed routing record),
so the estimate is about twice too pessimistic for these long wires. Still open by the estimate:
pclk insertion is 0.12 ns over the limit, and the register tree alone is about ten
buffer levels deep, because the fanout limit of 8 and the builder's binary branching stack up.
The spread within pclk (2.19 ns at the bank write ports, 2.82 ns at the latest register) is 0.63
ns against the 0.6 ns skew limit. Neither has been measured by sign-off yet, and the SRAM clock
pins have not been moved earlier on purpose.
