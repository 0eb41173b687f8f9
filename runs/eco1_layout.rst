Functional ECO of release 1.1
=============================

Release 1.1 gives each port's output register a reset of its own (DIFRX specification, Release
1.1), and the change goes into release 1.0's routed layout as a functional ECO, ``make eco-gds``
(DIFRX physical design, Functional ECO). This record covers the ECO's layout runs: how it was
brought up on release 1.0's database of run ``clean3``, and its run from an empty build folder.

Runs
----

================  ========  ======================================================================
Run               Commit    What ran
================  ========  ======================================================================
``eco1-dev``      ee73c46   ``make eco-gds`` on a copy of run ``clean3``'s build folder, with the
                  to        ECO script of ffa2758 less its step timer, then ``signoff run
                  9e9ca53   signoff/difrx_eco1.toml -j 7`` on every check (SIGNOFF PASS, 31
                            passed) and ``--record`` on the checks that give figures
``clean4``        ffa2758   ``make eco-gds`` in a fresh clone with an empty build folder: release
                            1.0 rebuilt to GDS, then the ECO on its final database
================  ========  ======================================================================

Both runs gave the same layout: the DEF of ``clean4``'s release 1.0 equals that of ``clean3``, and
its ECO's DEF equals that of ``eco1-dev``, byte for byte. The flow runs at a fixed eight threads.

Bring-up
--------

The first try destroyed the wires of every net on a changed cell, 261 nets, since it took the
release's timing ECO's rule for moved and resized cells. A functional ECO moves no cell, so only
nets whose pins changed need routing again; counting those gave 71.

The same try copied the new netlist's buffers on the new reset nets, and then buffered the nets
again for fanout. The copy now leaves buffers out and buffers each new net past eight loads by
groups of nearby loads.

After the design review (row E1), the ``h3`` registers moved to the new reset as well, so each
port's new reset reaches 70 registers instead of 34, and the buffering goes two levels deep.

The first layout of that patch missed hold by 16 ps at the fast corner, between the two
flip-flops of ``sclk_b``'s new synchroniser:

.. code-block:: text

   Startpoint: u_sclk_b_out_rst.meta (rising edge-triggered flip-flop clocked by sclk_b)
   Endpoint: sclk_b_out_rst_sync_n (rising edge-triggered flip-flop clocked by sclk_b)
                            0.642    0.642   clock network delay (propagated)
                            0.787    0.787   clock network delay (propagated)
                                    -0.013   slack (VIOLATED)

Each had taken the nearest clock leaf with room for one load, and the two leaves differ by 145 ps.
The ECO now gives all new registers of one clock one leaf with room for all of them, and the
miss went away (+0.075 ns on that path at the flow's extraction).

Run ``clean4``
--------------

==============================  ========  ======  ============================================
Step                            Start     Time    Result
==============================  ========  ======  ============================================
release 1.0 to GDS              14:56:20  62 min  same DEF as run ``clean3``
patched copy, synthesis         15:58:07  1 min   42,584 cells, 4,123 registers
ECO: cones, incremental global  15:59:29  23 s    47 cells added, 16 removed
route started
ECO: legalisation               15:59:52  2 s     no cell of release 1.0 moved
ECO: global and detailed route  15:59:54  353 s   71 nets without wires routed
ECO: antennas, fillers          16:05:47  369 s   1 round, no net left over the ratio
extraction and slack            16:11:56  1 min   setup +0.296 ns (slow), hold +0.025 ns (fast)
final database, GDS             16:12:54  20 s
==============================  ========  ======  ============================================

The step times are the ECO's own (``build/eco1/eco/eco.txt``); the others come from the times of
the files each step wrote. The ECO stage took 12.5 minutes, against 30 minutes for release 1.0's
timing ECO on the same block, because it routes 71 nets and needed one antenna round.

=============================  ============================================================
Cells added                    47
registers                      6 ``sg13g2_dfrbpq_1``: ``u_sclk_a_out_rst.meta``,
                               ``sclk_a_out_rst_sync_n``, ``u_port_a.g_stream[1].slot_edge`` and
                               the same three of port B
gates                          2 ``sg13g2_nand2b_1`` (the new synchronisers' outputs with
                               ``scan_mode``), 2 ``sg13g2_a21oi_1`` and 3 ``sg13g2_inv_1``
                               (the stream registers' next state), 2 ``sg13g2_tiehi``
buffers                        32 ``sg13g2_buf_4`` on the two new reset nets, 70 loads each
Cells removed                  16 ``sg13g2_buf_1`` of the old reset trees and one port path
Cells resized or moved         0
Nets without wires, routed     71 (``build/eco1/place/rerouted_nets.txt``)
Nets whose wires changed       163 (sign-off ``frozen``, run ``eco1-dev``): the 71 and the
                               neighbours that detailed routing moved
=============================  ============================================================

Timing before and after
-----------------------

Worst slack of every sign-off check, release 1.0 against the ECO, from the two sign-off runs of
run ``clean4`` (the same figures as run ``clean3`` against run ``eco1-dev``), in ns, both modes at
the slow and fast corners. ``output_setup`` and
``output_hold`` are the port budgets. Made by ``scripts/eco_compare.py`` from the two runs'
``report.json``.

=====  ======  ============  =======  =======  ======  ================================================================
Mode   Corner  Check         Before   After    Change  Worst path after
=====  ======  ============  =======  =======  ======  ================================================================
func   slow    setup         +0.299   +0.296   -0.003  msg_req[2]/Q -> u_recovery.load_pos[0]/D
func   slow    hold          +0.231   +0.141   -0.090  u_port_a.u_farrow.g_channel[1].h3[15]/Q -> u_port_a.h3_valid/SCD
func   slow    output_setup  +3.349   +3.349   -0.001  s_axis_tready$_DFFE_PN0P_/Q -> s_axis_tready
func   slow    output_hold   +0.478   +0.471   -0.007  sb_data_reg[26]/Q -> sb_data[26]
func   slow    recovery      +4.979   +4.963   -0.016  pclk_rst_sync_n/Q -> stream_id[62]/RESET_B
func   slow    removal       +1.086   +1.100   +0.014  pclk_rst_sync_n/Q -> u_recovery.stall_timer[9]/RESET_B
func   fast    setup         +3.814   +3.813   -0.000  s_axis_tlast -> tag_payload/D
func   fast    hold          +0.051   +0.024   -0.027  u_port_a.u_farrow.g_channel[1].h3[15]/Q -> u_port_a.h3_valid/SCD
func   fast    output_setup  +4.082   +4.082   -0.000  s_axis_tready$_DFFE_PN0P_/Q -> s_axis_tready
func   fast    output_hold   +0.160   +0.158   -0.002  sb_data_reg[26]/Q -> sb_data[26]
func   fast    recovery      +7.714   +7.709   -0.005  pclk_rst_sync_n/Q -> stream_id[62]/RESET_B
func   fast    removal       +0.350   +0.382   +0.031  sclk_b_rst_sync_n/Q -> msg_ack[3]/RESET_B
shift  slow    setup         +26.493  +26.487  -0.006  s_axis_tlast -> tag_payload/D
shift  slow    hold          +0.231   +0.141   -0.090  u_port_a.u_farrow.g_channel[1].h3[15]/Q -> u_port_a.h3_valid/SCD
shift  slow    output_setup  +27.131  +27.137  +0.006  u_parser.in_data[4]/Q -> scan_out[0]
shift  slow    output_hold   +0.333   +0.324   -0.010  sb_data_reg[26]/Q -> sb_data[26]
shift  fast    setup         +28.330  +28.329  -0.001  s_axis_tlast -> tag_payload/D
shift  fast    hold          +0.051   +0.024   -0.027  u_port_a.u_farrow.g_channel[1].h3[15]/Q -> u_port_a.h3_valid/SCD
shift  fast    output_setup  +28.564  +28.566  +0.002  u_parser.in_data[4]/Q -> scan_out[0]
shift  fast    output_hold   +0.117   +0.114   -0.003  sb_data_reg[26]/Q -> sb_data[26]
=====  ======  ============  =======  =======  ======  ================================================================

Setup moved by 3 ps and every port budget by 10 ps or less. Hold lost 27 ps at the fast corner
and 90 ps at the slow one on the scan path from ``h3[15]`` to ``h3_valid``, which the ECO does not
touch. The new synchroniser of port A hangs on ``clknet_leaf_14_sclk_a_root_regs``, the leaf that
also clocks ``h3_valid``, and the leaf's wire now reaches the two new registers, so its clock
arrives later at ``h3_valid``. The margin left, +0.024 ns, meets the 0 ns limit on top of the
50 ps hold uncertainty. A trial that placed the new registers among the leaf's own (not kept)
gave the same worst slack, +0.024 ns, on another path: the new slot register of port A, on a leaf
of its own, to bank ``s1_even``.

Layout
------

.. image:: difrx_eco1.png

Green squares mark the 47 added cells (each drawn 30 um wide), around the output registers of
port A (west of centre) and port B (east), along the north edge where the outputs leave.

Not checked here
----------------

The ECO names the changed pins itself (``eco/eco1.changes``); sign-off's ``equiv`` then proved
the final netlist equal to the patched RTL's synthesis, register by register, and ``rtl`` equal to
the patched RTL. No gate-level run with delays was made.
