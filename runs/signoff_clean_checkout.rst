Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of the repository with an empty ``build/`` folder: every
stage from synthesis to GDS, then ``signoff run signoff/difrx.toml -j 8`` on every check, both
modes and every corner, then the project's own checks. Eight threads throughout.

==========  ========  =====================================================================
Run         Commit    What was built
==========  ========  =====================================================================
(none)      368f91a   synthesis to detailed routing in 38 minutes; the ECO stage stopped
                      in its detailed routing (``runs/flow_eco.rst``, first try)
``clean1``  256d8d4   ECO, final database and GDS on the same routed database, then the
                      whole sign-off run (1 h 20 min, most of it in DRC)
``clean2``  93a220a   ECO again, final database and GDS, then the whole sign-off run
==========  ========  =====================================================================

The clone for ``clean2`` took the stages up to detailed routing from the clone of commit
368f91a. The flow redoes a stage when the content of its inputs changes, and none of their
inputs changed between the two commits, so its ``make signoff`` started at the ECO stage. The
lock check printed N/A in both runs, since the clones had no locked limits beside them to compare
with; the limits file in ``signoff/`` is the one that was read.

Results
-------

==============  =========================================  =========================================
Check           ``clean1`` (commit 256d8d4)                ``clean2`` (commit 93a220a)
==============  =========================================  =========================================
slack           pclk setup -0.0267 ns, 3 endpoints         met: pclk setup +0.0317 ns, hold +0.068
                (open)                                     ns; failed only on the stale pending row
antenna         none; failed only on the stale pending     none; failed only on the stale pending
                row                                        row
routing         FAIL: 9,261 Min_Area on Metal2, 488 on     PASS, 6 of 6
                Metal3, 111 on Metal4, 7 spacing, 1 notch
drc             OPEN: M2.d 28,916, M3.d 1,664, M4.d 370,   no marker in any deck (main, well,
                M2.b 3, M2.a 2; 4,799 s                    six extra); failed only on the stale
                                                           pending row; 5,229 s
lvs             PASS, 10 of 10                             PASS, 10 of 10
ir              PASS, 0.19% on VDD                         PASS, 0.19% on VDD, 0.18% on VSS
power           PASS, 58.6 mW (workload, typical)          PASS, 58.6 mW
record          FAIL: setup slack moved, ``power_mw`` not  FAIL, the same; renewed afterwards
                yet recorded
all others      PASS                                       PASS
==============  =========================================  =========================================

``runs/reports/signoff_clean1.txt`` and ``runs/reports/signoff_clean2.txt`` hold each run's
summary lines; ``runs/reports/signoff_worst_paths.txt`` the worst path of each path group, mode,
corner and check in ``clean2``.

Worst paths of ``clean2``
-------------------------

=====  ======  ============  ==========  ==============================================================
Mode   Corner  Check         Slack (ns)  Path
=====  ======  ============  ==========  ==============================================================
func   slow    pclk setup    +0.032      ``u_recovery.step_integral[1]`` to ``u_recovery.integral[68]``
func   slow    sclk_a setup  +4.431      ``u_port_a.u_farrow.mu_h2[5]`` to ``g_channel[1].h3[17]``
func   slow    sclk_b setup  +3.691      ``u_port_b.u_farrow.mu_h1[1]`` to ``g_channel[0].h2[17]``
func   fast    pclk hold     +0.110      ``msg_first[18]`` to ``msg_first[19]``
func   fast    sclk_a hold   +0.089      ``g_channel[1].c0_at_h1[13]`` to ``u_wcount_sync.meta[11]``
func   fast    sclk_b hold   +0.068      ``scan_in[7]`` to ``u_port_b.first_older[21]``
shift  slow    setup         +26.380     ``s_axis_tvalid`` to ``tag_payload``
shift  fast    hold          +0.069      ``g_channel[0].h3[14]`` to ``sb_data_reg[5]``
=====  ======  ============  ==========  ==============================================================

The pclk setup margin is 32 ps on the integrator's 48-bit add; it is the one path of the block
with less than 3 ns to spare.

Project checks on ``clean2``
----------------------------

The project's checks ran one after another in the ``clean2`` checkout, after its GDS was
written and while its sign-off run went on; ``make signoff`` then ran them again after the
sign-off run, with the same results.

=======================  ======  ==============================================================
Check                    Time    What it printed
=======================  ======  ==============================================================
``fourstate``            2 s     FOURSTATE PASS: every output known in 500 cycles of each domain
                                 after reset
``capture-latency-bad``  16 s    the capture-latency assertion stopped the late capture, as it
                                 must
``scan-sim``             87 s    SCAN PASS: 8 chains shift 853 bits with the recorded lengths
                                 496 to 533 (4,117 scan flops)
``clock-report``         66 s    CLOCK PASS (``runs/reports/clock_report_final.txt``)
``reset-report``         59 s    RESET PASS (``runs/reports/reset_report_final.txt``)
``check-floorplan``      23 s    floorplan and scan targets met
the ``-bad`` twins       2-93 s  each saw its check fail on its broken input
=======================  ======  ==============================================================

The stop/restart results and the stream rate come from the bench inside sign-off's ``bench``
check (18 of 18 items).

Classes of violation seen, and their causes
-------------------------------------------

Across the five layouts that went through sign-off (``full1``, ``full2``, ``full3`` in
``runs/signoff_first_layout.rst``, and the two runs here):

=====================  ===================================================  ====================
Class                  Cause                                                State
=====================  ===================================================  ====================
pclk setup             the integrator's 48-bit add; buffer chains strung    met in ``clean2``
                       by the global-route repair; the flow's extraction    (+32 ps) by the ECO
                       read 12% less wire than sign-off                     stage
Antenna                long wires to gate inputs; detailed routing          none in ``clean1``
                       lengthened nets past the global-route repair         and ``clean2``
Slew, capacitance      long nets to the banks, longer once routed than      none since ``full3``
                       the global-route estimate
Parasitics, power      registers named like the output ports they drive     none since ``full2``
Routing Min_Area,      the ECO stage extracted parasitics before writing    none in ``clean2``
DRC M2.d M3.d M4.d     its database, which dropped the router's patches
DRC M2.a, M2.b         five places in ``clean1``, at the same points as     none in ``clean2``
                       the router checker's spacing and notch markers
DRC time               two extra decks run flat on one thread for over an   87 minutes for the
                       hour each on this 5.1 mm2 die                        whole check
=====================  ===================================================  ====================

After ``clean2``
----------------

The antenna, setup and DRC rows left ``signoff/pending``, which is now empty, and
``signoff run --only bench,size,placement,slack,routing,exceptions,constrained,sdc,antenna
--record`` and ``--only power --record`` on the ``clean2`` build renewed ``runs/signoff.csv``
(setup slack +0.0317 ns, hold +0.0681 ns, 620,349 um2 of cells, 2.369 m of wire, 58.6 mW).
Then ``signoff run signoff/difrx.toml -j 8`` ran in full once more on the ``clean2`` build, from
the working checkout at commit cbf5b1a (run ``confirm``, 1 h 20 min; its flow files are those of
93a220a). Every check passed, the lock compare and the record of figures included, DRC in
4,770 s, and it printed::

    SIGNOFF PASS difrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/reports/signoff_confirm.txt`` holds its summary lines.
