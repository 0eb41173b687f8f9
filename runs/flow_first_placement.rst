First placement of the full design
==================================

The full RTL with ``FARROW_ORDER`` = 2 went from synthesis through placement with the flow's own
scripts (``make place report``), then through ``make ci-flow``. Synthesis gave 29,934 logic cells
and 4,117 flops. After the ABC buffers were removed and the ties counted, the floorplan sized the
core for 52.96% and the die came to 3,203.52 x 1,602.72 um::

    die_um 3203.52 1602.72
    core_um 3172.80 1572.48
    cell_area_um2 529132
    macro_area_um2 2113338
    utilization_pct 52.96

Global placement (timing-driven) converged at iteration 463. All 4,117 flops are scan flops, in
eight chains of 496 to 533 flops, four in pclk and two in each sample clock, and no chain ends on a
synchroniser's first stage. ``repair_timing`` found 130 setup violations after legalisation and
cleared them with 7 resizes and one buffer. Slack at the slow corner with 5% OCV, ideal clocks and
placement parasitics:

=========  =====  ========  ========  ==========  ==========
Mode       Clock  WNS (ns)  TNS (ns)  Target WNS  Hold slow
=========  =====  ========  ========  ==========  ==========
func       pclk   +0.203    0         -0.49       -0.487
func       sclk_a +4.813    0         -0.81       +0.025
func       sclk_b +4.648    0         -0.81       -0.166
shift      scan_clk +26.807 0                     -0.487
=========  =====  ========  ========  ==========  ==========

Hold is not repaired before the clock trees exist; the misses above are register-to-register paths
with ideal clocks and are left to the clock tree stage. The fast corner shows -0.195 ns on pclk.

The early sign-off run on the placed database first failed on the port budgets::

    fail input_delay/shift: 66 inputs have no set_input_delay: s_axis_tdata[0], ...
    fail output_delay/shift: 69 outputs have no set_output_delay: s_axis_tready, sa_data[0], ...
    fail driver/func: pclk, rst_n, s_axis_tdata[0] and 76 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail input_delay/func: scan_in[0], ... [0, 0] ns as written at slow_1p08V_125C (max above 0)

In shift mode every register still launches and captures on scan_clk, so the functional ports now
get the tester's budget (10 ns of the 40 ns period) there. The scan data ports in func mode get a
2 ns budget in their chain's clock, and the port drivers, loads and scan budgets are listed under
``[[timing.port]]``. After that the early run passed lock, sdc, constrained and exceptions
(``SIGNOFF PARTIAL``), and ``scripts/check_floorplan.py`` passed every target.

========================  ==========================  ==========================
Early sign-off            before                      after
========================  ==========================  ==========================
sdc                       15 of 23                    23 of 23
constrained               17 of 19                    19 of 19
exceptions                3 of 3                      3 of 3
========================  ==========================  ==========================

A scratch configuration with the same ``[[crossing]]`` entries, pointed at the placed database,
passed the crossings check (6 of 6, shift mode not searched) and the structure check.

The whole of ``make ci-flow`` took about 10 minutes (synthesis 1.5 min, global placement
2.5 min, repair and detailed placement 1.7 min, four timing reports 1.5 min, early sign-off 1 min).
Not checked yet: congestion and routing, clock skew and insertion, IR drop, and the crossing
entries against the final netlist.
