Sign-off of release 1.3
=======================

Release 1.3 is release 1.2's layout with 147 groups of spare cells (the run record Spare cells of
release 1.3). Run ``clean9`` is one ``make signoff`` in a fresh clone of commit 30f5ec5 with an
empty build folder: release 1.0 from synthesis to GDS, the ECOs of releases 1.1, 1.2 and 1.3 each on
the previous release's final database, ``signoff run`` on every check of the four configurations,
each one's release bars (``--release``) and the 38 own checks, started by
``scripts/signoff_schedule.py`` within its 40 GiB budget. The clone sat beside the locked limits,
so the lock check compared them. The flow ran at eight threads, and the sign-off runs at ``-j 4``.
The Python of the own checks was a venv with pytest, as in continuous integration.

================  ========  ======================================================  ======================
Run               Commit    What ran                                                Verdict
================  ========  ======================================================  ======================
``clean9``        30f5ec5   ``make signoff`` from an empty build folder: releases   SIGNOFF PASS for
                            1.0 to 1.3 to GDS, four full sign-offs at ``-j 4``,     ``difrx`` (30 passed),
                            their four release runs and 38 own checks               ``difrx-eco1``,
                                                                                    ``difrx-eco2`` and
                                                                                    ``difrx-eco3`` (31
                                                                                    passed each), in the
                                                                                    full runs and with
                                                                                    ``--release``; 38 of
                                                                                    38 own checks; no job
                                                                                    killed
================  ========  ======================================================  ======================

Stages and jobs
---------------

Start and end times are the schedule's (``build/signoff/schedule/schedule.txt``) and, for the
stages of release 1.0, the times of the first and last file that each stage wrote.

===========================  ========  ======  =====================================================
Stage or job                 Start     Time    Notes
===========================  ========  ======  =====================================================
synthesis                    08:25:19  1 min   42,848 cells, 33,157 logic cells, 4,117 flip-flops
scan, floorplan, power grid  08:26:16  0 min   utilization 53.39%
placement                    08:26:21  2 min
clock trees                  08:28:29  1 min
global route                 08:29:20  3 min
detailed route               08:31:53  11 min
release 1.0's timing ECO     08:42:33  11 min
final, GDS                   08:53:42  0 min   release 1.0 built in 28.6 minutes
release 1.1 copy, ECO, GDS   08:53:54  8 min   42,584 cells
release 1.2 copy, cases,     09:01:40  11 min  43,004 cells
ECO, GDS
release 1.3 spare ECO, GDS   09:12:54  11 min  1,618 cells added, 871 nets with new wires
full sign-off ``difrx``      08:53:54  50 min  DRC 2,966 s with the kit's extra decks
full sign-off ``difrx-eco1`` 09:01:41  45 min  DRC 2,712 s
own checks                   09:24:03  38 min  38 of 38 passed
full sign-off ``difrx-eco2`` 09:43:27  39 min  DRC 2,309 s
full sign-off ``difrx-eco3`` 09:47:03  42 min  DRC 2,492 s
release ``difrx``            10:02:32  19 min
release ``difrx-eco1``       10:21:21  20 min
release ``difrx-eco2``       10:22:06  16 min
release ``difrx-eco3``       10:28:43  14 min  ends the run at 10:43:11
===========================  ========  ======  =====================================================

The whole run took 2 hours 18 minutes, against about five hours estimated from the separate
runs in the run record Memory of the sign-off runs. Every stage and check ran two to three times
faster than on the machine of runs ``clean3`` to ``clean7`` (release 1.0 to GDS in 28.6 minutes
against 72 to 77), at the same thread counts; the machine was replaced between the sessions, and
its cores were not measured.

Memory
------

The schedule's measured peak of each job, sampled over the job's process tree, in GiB, and the
machine's used memory:

=====================  ========  ========
Job                    Planned   Measured
=====================  ========  ========
release 1.0 to GDS     6.0       4.1
release 1.1            6.0       3.7
release 1.2            6.0       3.3
release 1.3            6.0       3.5
full ``difrx``         14.0      12.5
full ``difrx-eco1``    14.0      12.9
full ``difrx-eco2``    14.0      13.1
full ``difrx-eco3``    14.0      12.8
own checks             5.0       3.7
release ``difrx``      11.0      8.4
release ``difrx-eco1`` 11.0      10.2
release ``difrx-eco2`` 11.0      9.3
release ``difrx-eco3`` 11.0      8.7
=====================  ========  ========

The machine's used memory peaked at 30.7 GiB over the 0.4 GiB in use at the start, within the
budget of 40 GiB, and no job was killed. Each job stayed under its planned peak.

Results
-------

Every check that applies passed in all eight runs. ``frozen`` of ``difrx-eco3`` found no change of
ports, pins, pin order, outline, placement or clock tree against release 1.2's final database, and
its goals held: 0 cells moved, 1,618 added (at most 1,618) and 871 nets with new wires (at most
900). The goals of ``difrx-eco1`` (0 moved, 47 added, 163 nets) and ``difrx-eco2`` (0 moved, 49
added, 212 nets) held as before. ``record`` compared 17 figures of each configuration with
``runs/signoff.csv``, and every one equals the recorded figure to its last digit, so the table was
not renewed. The full runs ran 862 rules of the kit's DRC decks, the release runs the 590 of its
main decks. IR drop of release 1.3 is 0.165% (1.98 mV, VDD) and 0.158% (VSS), power 58.36 mW.
The summary lines of all eight runs, the own checks and the schedule are in
``runs/reports/signoff_clean9.txt``.

Worst paths
-----------

Worst path of each group of ``difrx-eco3`` in ``func`` and ``shift``, slack in ns, setup-type
groups at the slow corner and hold-type groups at the fast corner:

=========================  =======  ===========================================================
Check, mode, corner        Slack    Path
=========================  =======  ===========================================================
setup, func, slow          +0.291   ``msg_req[2]`` to ``u_recovery.load_first[10]``
hold, func, fast           +0.083   ``u_port_a.u_farrow.g_channel[0].h3[12]`` to
                                    ``count_gray[3]`` (scan data input)
output setup, func, slow   +3.348   ``s_axis_tready`` register to its port
output hold, func, fast    +0.157   ``sb_data_reg[26]`` to ``sb_data[26]``
recovery, func, slow       +4.939   ``pclk_rst_sync_n`` to ``stream_id[62]``
removal, func, fast        +0.365   ``sclk_b_rst_sync_n`` to ``msg_ack[3]``
setup, shift, slow         +26.497  ``s_axis_tlast`` to ``tag_payload``
output setup, shift, slow  +27.126  ``u_parser.in_data[4]`` to ``scan_out[0]``
hold, shift, fast          +0.079   ``u_port_a.u_wcount_sync.d[8]`` to ``u_port_a.u_wcount_sync.meta[8]``
output hold, shift, fast   +0.115   ``sb_data_reg[26]`` to ``sb_data[26]``
=========================  =======  ===========================================================

The other configurations in the same run, setup at the slow corner and hold at the fast corner
in ``func`` and ``shift``:

================  ========  ========  ===========  ===================================================
Configuration     Setup     Hold      Shift hold   Worst hold path
================  ========  ========  ===========  ===================================================
``difrx``         +0.299    +0.051    +0.051       ``u_port_a.u_farrow.g_channel[1].h3[15]`` to
                                                   ``u_port_a.h3_valid`` (scan data input)
``difrx-eco1``    +0.296    +0.024    +0.024       the same
``difrx-eco2``    +0.291    +0.082    +0.078       ``c2[16]`` to ``c0_next[16]`` of channel 1
                                                   (func), ``u_wcount_sync`` (shift)
================  ========  ========  ===========  ===================================================

These equal runs ``clean7`` (releases 1.0 to 1.2) and ``eco3-dev`` (release 1.3) to the
picosecond. The earlier builds were no longer on the machine, so the layouts were compared by
their figures, not byte for byte. For a later run to compare, the SHA-256 sums of this run's
outputs are::

    835df0406b4e9bb026201ff0b7b62a386c4c2dfb32ec40c560b8852ab7d78586  build/flow/final/difrx.def
    f258383c0c1c0e8d373ec9f6a714da100376a8c146585270e67f277ae8c16eec  build/flow/final/difrx.v
    5650cd3148db77b3b3b0e2c8dcd28a0b4696c15eca09ecd4813f5b4e1d643923  build/eco1/final/difrx.def
    10cac8f62dce4cd338fc10e405115822f47b0debc809613eff4f11a18f9e040a  build/eco2/final/difrx.def
    b2460e6eb3b6b70f72bae4cbd71cfe18ebecca4071bc65dabbcb1e56c84064d8  build/eco3/final/difrx.def
    74b8a9fae1faca7829593dd894195a5307be053c1e4cbd6e3e46dd3c1dfad479  build/eco3/final/difrx.v
    8fb44caf40f8f228b3bea0e9681fe69b853fedee6f75366952a37538d26fdbf0  build/eco3/final/difrx.gds

Not run
-------

``make views``, the hand-off reports and the stop/restart record were not rebuilt in this run:
``make signoff`` does not make them, and those of release 1.3 come from run ``eco3-dev``
(the run records Hand-off views of the block and Stop and restart). The kit's metal density rules
were not run at this level.

Antenna probe
-------------

After the run, the kit's antenna deck was run once by hand on release 1.3's GDS in a stricter
reading, with the diode credit taken away, so that a driver that only a higher metal joins does not
protect a gate (a copy of the deck edited at run time outside the repository; 9 minutes, 2.6 GB).
It marked one net and no other: a gate inside bank ``u_bank_s3_odd``, about 15 um from its B-port
control pins, whose cumulative ratio through Metal3 is 214 against the rule's 200. By its wires the
net is ``net17993`` (``B_MEN`` and ``B_REN`` of that bank, driven by ``wire18001``, 343 um of
Metal3 and 150 um of Metal4). Sign-off's ``antenna`` check and the kit's own deck pass it. It was
not changed; a diode on the net would be a change of its own. The probe is not a check of the
project, so it has no bad twin, and it was not run on releases 1.0 to 1.2.
