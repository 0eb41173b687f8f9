Clock tree and reset timing checks
==================================

The clock tree and reset checks ran on the current clock-tree database, which has the clock muxes
at the centre of their registers and a ``sg13g2_buf_16`` at each clock pin (37,313 instances).
Parasitics are the placement estimate. Each check starts its sessions
side by side, four of one thread for the clock report and two of two threads for the reset
report.

``make clock-report``::

    Clock trees of cts (build/flow/cts/difrx.odb), parasitics: placement estimate (estimate_parasitics -placement)
    Late arrival of the rising edge with the SDC's derates, in ns.
    Limits: insertion delay 2.7 ns, skew 0.6 ns.
    Mode  Corner Clock    Sinks     Min    Mean     Max    Skew
    func  slow   pclk      2139   2.407   2.681   2.884   0.477
    func  slow   sclk_a     997   1.953   2.118   2.244   0.291
    func  slow   sclk_b     997   1.989   2.155   2.227   0.238
    func  fast   pclk      2139   1.313   1.379   1.648   0.335
    func  fast   sclk_a     997   0.920   0.997   1.080   0.160
    func  fast   sclk_b     997   0.933   1.017   1.068   0.134
    shift slow   scan_clk  4133   2.502   2.778   3.076   0.573
    shift fast   scan_clk  4133   1.239   1.373   1.690   0.451
    func slow pclk: earliest u_bank_s1_odd.u_macro/A_CLK, latest u_bank_s3_even.u_macro/A_CLK
    shift slow scan_clk: earliest u_port_a.u_farrow.g_channel[1].c2[5]/CLK, latest u_bank_s3_even.u_macro/A_CLK
    CLOCK FAIL: func slow pclk insertion 2.884 ns, shift slow scan_clk insertion 3.076 ns

Skew is within 0.6 ns everywhere, but the insertion delay misses 2.7 ns at the slow corner in
both modes. The SRAM write clocks are both the earliest and the latest ``pclk`` sinks. Split by
kind of sink, the slow ``pclk`` arrivals are:

================  =====  ========  ========
Sinks             Count  Earliest  Latest
================  =====  ========  ========
flops             2,131  2.547     2.755
SRAM ``A_CLK``    8      2.407     2.884
================  =====  ========  ========

The tree builder gives the eight SRAMs a tree of their own (``pclk_root``, 8 sinks, beside
``pclk_root_regs`` with 2,131), which ends 0.13 ns after the latest flop. The flops alone end
55 ps over the limit with the 5% late derate (about 2.62 ns nominal). In ``shift`` the
same sinks come out 0.19 ns later, which is the path from the ``scan_clk`` pin to the clock mux.
The fix belongs in the clock tree stage, for the SRAM branches and for the ``scan_clk`` entry.

``make reset-report``::

    Corner Clock    Pins  Tied  Recovery   Slack   Removal   Slack  Bound   Slack
    slow   pclk     2131   192      1937   4.540      1937   1.508      2   7.636
    slow   sclk_a    993     0       991   9.453       991   1.453      2   7.470
    slow   sclk_b    993     0       991   9.607       991   1.430      2   7.441
    fast   pclk     2131   192      1937   7.424      1937   0.562      2   8.402
    fast   sclk_a    993     0       991  13.191       991   0.566      2   8.324
    fast   sclk_b    993     0       991  13.263       991   0.507      2   8.312
    slow pclk recovery: worst at u_writer.fill_last[14]/RESET_B, from pclk_rst_sync_n/Q
    fast sclk_b removal: worst at u_port_b.u_enable_sync.meta/RESET_B, from sclk_b_rst_sync_n/Q
    RESET PASS

Every reset pin is either timed from its own domain's synchroniser or tied high, and every
timed path starts at ``pclk_rst_sync_n``, ``sclk_a_rst_sync_n``, ``sclk_b_rst_sync_n`` or, for
the synchronisers' own clears, ``rst_n``.

Bad inputs
----------

``make clock-report-bad`` runs the same check with ``SKEW_LIMIT_NS=0.01``::

    CLOCK FAIL: func slow pclk insertion 2.884 ns, func slow pclk skew 0.477 ns, func slow sclk_a skew 0.291 ns, func slow sclk_b skew 0.238 ns, func fast pclk skew 0.335 ns, func fast sclk_a skew 0.160 ns, func fast sclk_b skew 0.134 ns, shift slow scan_clk insertion 3.076 ns, shift slow scan_clk skew 0.573 ns, shift fast scan_clk skew 0.451 ns
    clock_tree_report.tcl rejected the 10 ps skew limit in all 8 domains and corners, as it must

``make reset-report-bad`` chains ten ``sg13g2_dlygate4sd3_1`` after ``pclk_rst_sync_n`` in a copy
of the database. Recovery drops by 5.9 ns and removal gains as much::

    slow   pclk     2131   192      1937  -1.380      1937   6.865      2   7.636
    fast   pclk     2131   192      1937   4.858      1937   2.883      2   8.402
    RESET FAIL: slow pclk recovery -1.380 ns at u_writer.fill_last[14]/RESET_B
    reset_timing_report.tcl rejected the delayed pclk reset, as it must

With recovery and removal checks switched off in a scratch copy of the script, the reset check
stopped with ``RESET FAIL: 24 check(s) could not be made`` (no timed pin in any domain), and a
stage without a database gave ``CLOCK FAIL: no database build/flow/nothing/difrx.odb``.

==========================  ======  =================================================
Target                      Time    Where it goes
==========================  ======  =================================================
``clock-report``            21 s    copy and load 2 s, four sessions side by side 19 s
``clock-report-bad``        23 s    likewise
``reset-report``            21 s    two sessions side by side 19 s
``reset-report-bad``        25 s    delay cells 2 s, then the reset check
==========================  ======  =================================================

Not checked yet: the routed database. Routing was started but stopped in global routing, so no
routed stage exists, and the extraction branch of both scripts has not run on DIFRX. Its parts
were tried apart. OpenRCX with ``IHP_rcx_patterns.rules`` (one density model, so one nominal
corner serves both Liberty corners) extracted and wrote the SPEF of the ORFS ``gcd`` example
routed on this kit. A SPEF of the DIFRX placement estimate, read back through the scripts'
session code, gave the same arrivals and slacks to the last digit, and the annotation guard
flagged the 128 drivers of port nets, whose nodes that writer names ``sa_data[0]:1``, which ``read_spef``
does not find. On a routed database such a mismatch stops the check instead of timing nets
without wires.

On the ECO layout
-----------------

Both checks ran again on the final database of the clean checkout of commit 93a220a (sign-off
run ``clean2``), with OpenRCX extraction. ``runs/reports/clock_report_final.txt`` and
``runs/reports/reset_report_final.txt`` hold their tables. The worst figures:

=========================================  ==========  ==========
Figure                                     Measured    Limit
=========================================  ==========  ==========
Insertion delay, func, slow (pclk)         2.253 ns    2.7 ns
Insertion delay, shift, slow (scan_clk)    2.621 ns    2.7 ns
Skew, func, slow (pclk)                    0.488 ns    0.6 ns
Skew, shift, slow (scan_clk)               0.488 ns    0.6 ns
Recovery slack, worst (pclk, slow)         4.714 ns    0 ns
Removal slack, worst (sclk_a, fast)        0.311 ns    0 ns
=========================================  ==========  ==========

Both printed PASS, and their ``-bad`` twins each saw their check fail, in the same checkout.
