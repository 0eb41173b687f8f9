Sign-off of release 1.1
=======================

Release 1.1 is release 1.0's layout with the functional ECO of ``eco/eco1.patch`` (the run record
Functional ECO of release 1.1). Its build was made once, from an empty build folder, and signed
off on that build. Run ``clean4`` is ``make eco-gds`` in a fresh clone of commit ffa2758: release
1.0 from synthesis to GDS, then the patched copy's synthesis and the ECO on release 1.0's final
database. ``make signoff`` then ran in the same clone at a later commit, on that build: ``make``
rebuilt the patched copy, whose patch had gained the record's cover statements, and synthesised
it again to the same netlist (``difrx.v`` byte for byte), so no layout stage ran again. The clone
sat beside the locked limits, so the lock check compared them. Eight threads throughout.

================  ========  ======================================================  ======================
Run               Commit    What ran                                                Verdict
================  ========  ======================================================  ======================
``clean4``        ffa2758   ``make eco-gds`` from an empty build folder             release 1.0 and its
                                                                                    ECO to GDS, 77 min
``clean4``        9e9ca53   ``make signoff`` on that build: both configurations     SIGNOFF PASS for
                            side by side at ``-j 7``, then the project's own        ``difrx`` (30 passed)
                            checks of both layouts                                  and ``difrx-eco1``
                                                                                    (31 passed); 17 of 17
                                                                                    own checks
``release11``     9e9ca53   ``signoff run --release -j 4`` of both                  SIGNOFF PASS for both
                            configurations on the ``clean4`` build                  (30 and 31 passed)
================  ========  ======================================================  ======================

Between ffa2758 and 9e9ca53 only the patch's cover statements (beside the loop-state assertion,
which synthesis leaves out), the records, the documents, the figures of ``difrx-eco1`` in
``runs/signoff.csv`` and the scripts of the own checks, views and records changed.

Run ``clean4``
--------------

===========================  ========  ======  =====================================================
Stage                        Start     Time    Notes
===========================  ========  ======  =====================================================
synthesis                    14:56:20  2 min   42,848 cells, 33,146 logic cells
scan, floorplan, power grid  14:57:52  0 min   53.39% starting utilization
placement                    14:58:03  4 min
clock trees                  15:02:17  2 min
global route                 15:03:47  6 min
detailed route               15:10:08  23 min
release 1.0's timing ECO     15:32:46  24 min  1 cell resized, 4 nets routed again, 3 antenna rounds
final, GDS                   15:56:55  1 min   the DEF of run ``clean3``, byte for byte
patched copy, synthesis      15:58:07  1 min   42,584 cells, 4,123 registers
functional ECO               15:59:29  12 min  47 cells added, 16 removed, 71 nets routed again
extraction, final, GDS       16:11:56  1 min
patched copy again           16:33:24  1 min   the same netlist, so no layout stage ran
sign-off, both               16:34:30  67 min  DRC 3,932 s (``difrx``) and 4,000 s (``difrx-eco1``)
                                               with the kit's extra decks, side by side
own checks                   17:41:13  8 min   17 of 17 passed: release 1.0's eleven and the six
                                               ``eco-`` checks of release 1.1
===========================  ========  ======  =====================================================

Both configurations passed every check that applies. ``frozen`` of ``difrx-eco1`` found no
change of ports, pins, pin order or outline and no start cell moved, with the 16 removed buffers
listed, and its goals held: 0 cells moved, 47 added (at most 47), 163 nets with new wires (at most
180). ``record`` compared the main figures of both with ``runs/signoff.csv``. The summary lines
are in ``runs/reports/signoff_clean4.txt``.

The release bars (``--release``) ran on the same build beside the full runs' DRC and took 29
minutes each; they leave out the kit's extra DRC decks, which the full runs ran.

Worst paths
-----------

Worst path of each check of ``difrx-eco1`` in ``func`` and ``shift``, slack in ns:

=========================  =======  ===========================================================
Check, mode, corner        Slack    Path
=========================  =======  ===========================================================
setup, func, slow          +0.296   ``msg_req[2]`` to ``u_recovery.load_pos[0]``
hold, func, fast           +0.024   ``u_port_a.u_farrow.g_channel[1].h3[15]`` to
                                    ``u_port_a.h3_valid`` (scan data input)
output setup, func, slow   +3.349   ``s_axis_tready`` register to its port
output hold, func, fast    +0.158   ``sb_data_reg[26]`` to ``sb_data[26]``
recovery, func, slow       +4.963   ``pclk_rst_sync_n`` to ``stream_id[62]``
removal, func, fast        +0.382   ``sclk_b_rst_sync_n`` to ``msg_ack[3]``
setup, shift, slow         +26.487  ``s_axis_tlast`` to ``tag_payload``
hold, shift, fast          +0.024   as in ``func``
output hold, shift, fast   +0.114   ``sb_data_reg[26]`` to ``sb_data[26]``
=========================  =======  ===========================================================

Release 1.0's figures in the same run equal those of run ``clean3``: setup +0.299 ns, hold
+0.051 ns. The run record Functional ECO of release 1.1 sets the two side by side.
