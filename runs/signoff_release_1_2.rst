Sign-off of release 1.2
=======================

Release 1.2 is release 1.1's layout with the functional ECO of ``eco/eco2.patch`` and
``eco/eco2.changes`` (the run record Functional ECO of release 1.2). Run ``clean7`` is one ``make
signoff`` in a fresh clone of commit 438b540 with an empty build folder: release 1.0 from synthesis
to GDS, release 1.1's ECO on its final database, release 1.2's ECO on release 1.1's, then
``signoff run`` on every check of the three configurations side by side and the project's own
checks of all three layouts while the sign-offs ran. The clone sat beside the locked limits, so
the lock check compared them. Eight threads throughout.

================  ========  ======================================================  ======================
Run               Commit    What ran                                                Verdict
================  ========  ======================================================  ======================
``clean7``        438b540   ``make signoff`` from an empty build folder: three      SIGNOFF PASS for
                            configurations at ``-j 4`` and 26 own checks            ``difrx`` (30 passed)
                                                                                    and ``difrx-eco2``
                                                                                    (31 passed); 26 of 26
                                                                                    own checks;
                                                                                    ``difrx-eco1`` killed
                                                                                    by the kernel's
                                                                                    out-of-memory killer
                                                                                    after 24 checks
                                                                                    passed, none failed
``release12``     438b540   ``signoff run --release`` of each configuration on      SIGNOFF PASS for all
                            the ``clean7`` build, beside the full runs              three (30, 31 and 31
                                                                                    passed)
================  ========  ======================================================  ======================

Run ``clean7``
--------------

===========================  ========  ======  =====================================================
Stage                        Start     Time    Notes
===========================  ========  ======  =====================================================
synthesis                    21:09:21  2 min   42,848 cells, 33,157 logic cells
scan, floorplan, power grid  21:11:00  0 min
placement                    21:11:18  5 min
clock trees                  21:16:32  2 min
global route                 21:18:48  8 min
detailed route               21:26:31  27 min
release 1.0's timing ECO     21:53:55  27 min  setup +0.299 ns, hold +0.049 ns at the flow's
                                               extraction
final, GDS                   22:20:35  1 min   the DEF of runs ``clean3`` and ``clean4``, byte for
                                               byte; release 1.0's sign-off starts
release 1.1 copy, synthesis  22:21:55  1 min   42,584 cells
release 1.1 ECO, GDS         22:23:12  15 min  the DEF of run ``clean4``, byte for byte
release 1.2 copy, cases,     22:38:20  2 min   43,004 cells
synthesis
release 1.2 ECO, GDS         22:40:38  12 min  the DEF of the last ``eco2-dev`` layout, byte for
                                               byte
sign-off of releases 1.1     22:59:20  76 min  DRC 4,999 s (``difrx-eco2``) with the kit's extra
and 1.2, own checks                            decks; own checks 22:59 to 23:30; ``difrx``'s
                                               sign-off, started at 22:22, passed at 23:49
===========================  ========  ======  =====================================================

``make signoff`` exited with an error, for one cause only. At about 23:26, by the kernel log, the kernel's
out-of-memory killer stopped the sign-off process of ``difrx-eco1`` (5.4 GB resident), when three full sign-offs,
two release runs and the own checks together had used up the 47 GB of the machine. Running the
release bars beside the full runs was the mistake. Its 24 checks done by then had passed, and
none had failed: lock, design, size, structure, crossings, parasitics, electrical, equiv, slack,
corners, grid, antenna, frozen, exceptions, clocks, constrained, sdc, placement, bench, coverage,
routing, macros, lvs and power. Not run in it: ir, gatesim, mutants, rtl, drc, goals and record.
The release run of ``difrx-eco1`` on the same build passed all 31 checks, those seven included,
with DRC on the kit's main decks (the release bars leave out its extra decks). Release 1.1's DEF
in this run equals that of run ``clean4`` byte for byte, whose full sign-off ran the extra decks
and passed. No full ``make signoff`` of this commit has passed for ``difrx-eco1`` in one run.

``difrx`` and ``difrx-eco2`` passed every check that applies. ``frozen`` of ``difrx-eco2`` found no
change of ports, pins, pin order or outline against release 1.1's final database and no start cell
moved, with the 31 removed cells listed, and its goals held: 0 cells moved, 49 added (at most 49),
212 nets with new wires (at most 240). ``record`` compared the main figures with
``runs/signoff.csv``. The own checks passed, among them the two checks of the change:
``reset-path-release11`` and ``gate-delay-release11`` failed on release 1.1 as recorded (73
endpoints a port, 344 failing edges and 1,618 watch violations), and ``reset-path-release12`` and
``gate-delay-release12`` passed on release 1.2 (only ``h3_valid`` of each port reached; 0 failing
edges and 0 watch violations over 234 stall resets at both corners). The summary lines are in
``runs/reports/signoff_clean7.txt``.

Worst paths
-----------

Worst path of each check of ``difrx-eco2`` in ``func`` and ``shift``, slack in ns:

=========================  =======  ===========================================================
Check, mode, corner        Slack    Path
=========================  =======  ===========================================================
setup, func, slow          +0.291   ``msg_req[2]`` to ``u_recovery.load_first[10]``
hold, func, fast           +0.082   ``u_port_a.u_farrow.g_channel[1].c2[16]`` to
                                    ``c0_next[16]`` (scan data input)
output setup, func, slow   +3.349   ``s_axis_tready`` register to its port
output hold, func, fast    +0.158   ``sb_data_reg[26]`` to ``sb_data[26]``
recovery, func, slow       +4.941   ``pclk_rst_sync_n`` to ``stream_id[62]``
removal, func, fast        +0.365   ``sclk_b_rst_sync_n`` to ``msg_ack[3]``
setup, shift, slow         +26.485  ``s_axis_tlast`` to ``tag_payload``
hold, shift, fast          +0.078   ``u_port_a.u_wcount_sync.d[8]`` to ``u_port_a.u_wcount_sync.meta[8]``
output hold, shift, fast   +0.114   ``sb_data_reg[26]`` to ``sb_data[26]``
=========================  =======  ===========================================================

Release 1.0's and release 1.1's figures in the same run equal those of runs ``clean3`` and
``clean4``: setup +0.299 and +0.296 ns, hold +0.051 and +0.024 ns. The run record Functional ECO
of release 1.2 sets releases 1.1 and 1.2 side by side.

Full sign-off of release 1.1 on the same build
----------------------------------------------

Run ``eco1-full`` is ``signoff run signoff/difrx_eco1.toml -j 4`` on run ``clean7``'s build
folder, made alone with the memory sampler beside it (the run record Memory of the sign-off runs).
It ran every check, the kit's extra DRC decks included, in 96 minutes and peaked at 12.9 GiB::

    PASS  rtl          7 of 7 items passed, 4403 s
    PASS  drc          3 of 3 items passed, 5772 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS difrx-eco1: 31 passed; not applicable: rebuilt, levels, faults

So each of release 1.2's three configurations has passed a full sign-off on the build of run
``clean7``. They did not pass in one ``make signoff``. Run ``mem-eco2`` repeated ``difrx-eco2`` on
the same build with the same verdict (31 checks).
