Functional ECO of release 1.2
=============================

Release 1.2 takes each port's reset into ``h3_valid`` alone (DIFRX specification, Release 1.2),
and the change goes into release 1.1's routed layout as a functional ECO, ``make eco2-gds`` (DIFRX
physical design, Functional ECO of release 1.2). This record covers how the ECO was brought up on
release 1.1's database and its run from an empty build folder.

Runs
----

================  ========  ======================================================================
Run               Commit    What ran
================  ========  ======================================================================
``eco2-dev``      a57c0d3   ``make eco2-gds`` on a copy of run ``clean4``'s build folder (release
                  to        1.1 of commit 9e9ca53), one try a change, then ``signoff run
                  2578660   signoff/difrx_eco2.toml`` on every check of the first layout and on
                            the layout checks of the last
``clean6``        b94423f   ``make signoff`` in a fresh clone with an empty build folder: releases
                            1.0 and 1.1 rebuilt to GDS, then this ECO on release 1.1's database
================  ========  ======================================================================

Bring-up
--------

The first layout left the two enable synchroniser stages named ``u_port_a.enable`` and
``u_port_b.enable`` on the port reset, since ``eco/eco2.changes`` had named them by the
synchroniser's instance alone. Its reset list now names both stages, 90 registers a port.

The two output reset synchronisers of release 1.1 hang on the leaf that clocks ``h3_valid``, 430 um
away from the leaf's other sinks. A first own leaf buffer, placed beside the synchronisers, moved
that wire onto the branch above and gave back only 10 ps of the 27 ps of hold that the ``h3[15]``
to ``h3_valid`` shift path had lost. The leaf buffer and the synchronisers now start beside the old
leaf's buffer, and the branch gains one load and little wire.

``repair_antennas`` then crashed (signal 11 in ``RepairAntennas::setDiodeLoc``) in the ECO session
and again in a session of its own. The sweep had removed a gate of release 1.1 that drove only an
antenna diode, and the diode with it, which left a gap in the diode names ``ANTENNA_1`` to
``ANTENNA_41``. The repair names a new diode by the count of diodes, so it asked for
``ANTENNA_41`` again and got no cell. The sweep now keeps a gate whose only load is a diode: port
B's ``rst_n & ~stream`` gate of release 1.1 stays, driving its diode and nothing else.

Swapping each plain flip-flop for its scan twin in place gave sign-off ``frozen`` six resized cells
and four moved ones. A scan flip-flop is 3.84 um wider, two of the four synchroniser flip-flops
found no room at their sites, and all four move to their new leaf anyway. The scan flip-flops are
now new cells with the suffix ``_scan``, and the six plain ones are removed, as sign-off's
``[frozen]`` table lists.

The ``h3[15]`` to ``h3_valid`` shift path then kept +0.042 ns at the fast corner, against +0.051
in release 1.0. The capture clock arrived 3.5 ps later, from the branch's new load, and the launch
3.4 ps earlier, from a lighter load on ``h3[15]``'s output after rerouting around it. A
``sg13g2_dlygate4sd3_1`` on ``h3_valid``'s scan input, the cell that the flow's hold repair uses,
took the path out of the way. The worst hold at the fast corner is now +0.078 ns in shift and
+0.082 ns in function, above release 1.0's +0.051 ns.

Run ``clean7``
--------------

Release 1.1's DEF of run ``clean7`` equals that of run ``clean4``, and the ECO's DEF equals that of
the last ``eco2-dev`` layout, byte for byte.

==============================  ========  ======  ============================================
Step                            Start     Time    Result
==============================  ========  ======  ============================================
patched copy, cases             22:38:20  1 min   the cases regenerated from the patched model
patched copy, synthesis         22:39:31  1 min   43,004 cells, 4,121 registers
ECO: edits, incremental global  22:40:38  15 s    49 cells added, 31 removed
route started
ECO: legalisation               22:40:54  2 s     no cell of release 1.1 moved
ECO: global and detailed route  22:40:56  313 s   108 nets without wires routed
ECO: antennas, fillers          22:46:09  320 s   1 round, no net left over the ratio
extraction and slack            22:51:29  1 min   setup +0.291 ns (slow), hold +0.060 ns (fast)
final database, GDS             22:52:17  15 s
==============================  ========  ======  ============================================

The step times are the ECO's own (``build/eco2/eco/eco.txt``); the others come from the times of
the files each step wrote. The ECO stage took 11 minutes.

=============================  ============================================================
Cells added                    49
registers                      6 ``sg13g2_sdfrbpq_1``: ``u_sclk_a_out_rst.meta_scan``,
                               ``sclk_a_out_rst_sync_n_scan``,
                               ``u_port_a.g_stream[1].slot_edge_scan`` and the same three
                               of port B
gates                          2 ``sg13g2_inv_1`` (the stream registers' inputs)
buffers                        38 ``sg13g2_buf_4`` on the moved resets, 90 registers a port,
                               2 ``sg13g2_buf_8`` clock leaves, 1 ``sg13g2_dlygate4sd3_1``
Cells removed                  31: the 6 plain flip-flops, 23 ``sg13g2_buf_1`` of the port
                               resets' trees, port A's ``sg13g2_a21oi_1`` and
                               ``sg13g2_inv_1`` of the old stream input
Cells resized or moved         0
Nets without wires, routed     108 (``build/eco2/place/rerouted_nets.txt``)
Nets whose wires changed       212 (sign-off ``frozen``): the 108 and the neighbours that
                               detailed routing moved
Scan chains                    533, 533, 533, 532 (``pclk``), 498, 498 (``sclk_a``), 498,
                               498 (``sclk_b``)
=============================  ============================================================

Timing before and after
-----------------------

Worst slack of every sign-off check, release 1.1 against release 1.2, in ns, both modes at the
slow and fast corners, from the sign-off of release 1.1 in run ``clean4`` and the full sign-off of
the last ``eco2-dev`` layout, whose DEF is that of run ``clean7``. Made by
``scripts/eco_compare.py`` from the two runs' ``report.json``.

=====  ======  ============  =======  =======  ======  =========================================================================================
Mode   Corner  Check         Before   After    Change  Worst path after
=====  ======  ============  =======  =======  ======  =========================================================================================
func   slow    setup         +0.296   +0.291   -0.006  msg_req[2]/Q -> u_recovery.load_first[10]/D
func   slow    hold          +0.141   +0.318   +0.178  u_port_a.u_farrow.g_channel[1].c2[16]/Q -> u_port_a.u_farrow.g_channel[1].c0_next[16]/SCD
func   slow    output_setup  +3.349   +3.349   +0.001  s_axis_tready$_DFFE_PN0P_/Q -> s_axis_tready
func   slow    output_hold   +0.471   +0.470   -0.001  sb_data_reg[26]/Q -> sb_data[26]
func   slow    recovery      +4.963   +4.941   -0.022  pclk_rst_sync_n/Q -> stream_id[62]/RESET_B
func   slow    removal       +1.100   +1.093   -0.007  pclk_rst_sync_n/Q -> u_recovery.stall_timer[9]/RESET_B
func   fast    setup         +3.813   +3.812   -0.001  s_axis_tlast -> tag_payload/D
func   fast    hold          +0.024   +0.082   +0.058  u_port_a.u_farrow.g_channel[1].c2[16]/Q -> u_port_a.u_farrow.g_channel[1].c0_next[16]/SCD
func   fast    output_setup  +4.082   +4.082   +0.000  s_axis_tready$_DFFE_PN0P_/Q -> s_axis_tready
func   fast    output_hold   +0.158   +0.158   -0.000  sb_data_reg[26]/Q -> sb_data[26]
func   fast    recovery      +7.709   +7.702   -0.007  pclk_rst_sync_n/Q -> stream_id[62]/RESET_B
func   fast    removal       +0.382   +0.365   -0.017  sclk_b_rst_sync_n/Q -> msg_ack[3]/RESET_B
shift  slow    setup         +26.487  +26.485  -0.002  s_axis_tlast -> tag_payload/D
shift  slow    hold          +0.141   +0.279   +0.139  u_port_a.u_wcount_sync.d[8]/Q -> u_port_a.u_wcount_sync.meta[8]/D
shift  slow    output_setup  +27.137  +27.134  -0.003  u_parser.in_data[4]/Q -> scan_out[0]
shift  slow    output_hold   +0.324   +0.323   -0.000  sb_data_reg[26]/Q -> sb_data[26]
shift  fast    setup         +28.329  +28.328  -0.001  s_axis_tlast -> tag_payload/D
shift  fast    hold          +0.024   +0.078   +0.053  u_port_a.u_wcount_sync.d[8]/Q -> u_port_a.u_wcount_sync.meta[8]/D
shift  fast    output_setup  +28.566  +28.564  -0.002  u_parser.in_data[4]/Q -> scan_out[0]
shift  fast    output_hold   +0.114   +0.114   -0.000  sb_data_reg[26]/Q -> sb_data[26]
=====  ======  ============  =======  =======  ======  =========================================================================================

Setup moved by 6 ps and every port budget by 1 ps or less. Hold at the fast corner rose from
+0.024 to +0.078 ns in shift and to +0.082 ns in function, so the worst hold path is now one of
release 1.0's, a synchroniser's input in shift. Removal lost 17 ps at the fast corner on
``msg_ack[3]``. The port reset's tree lost 90 loads to the output register's reset, which would
make it faster; the path was not traced further.

The check of section 1 of the change passes on this layout: ``make reset-path-release12`` finds
the port resets reaching only ``u_port_a.h3_valid`` and ``u_port_b.h3_valid`` in front of the
pins, through ``h2_valid`` (6.36 and 4.58 ns after the stall request at the slow corner), and
``make gate-delay-release12`` gives 0 failing edges and 0 watch violations at both corners. Their
results in run ``clean7`` are in the sign-off record of release 1.2.

Layout
------

.. image:: difrx_eco2.png

Green squares mark the 49 added cells (each drawn 30 um wide), spread over the Farrow stages of
both ports, where the moved resets' buffers sit, and around the two synchronisers' new leaves.
