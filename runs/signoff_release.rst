Sign-off of release 1.0
=======================

The release layout was built once, from an empty build folder, and signed off three times on that
build. Run ``clean3`` is ``make signoff`` in a fresh clone of commit 675fff3: every stage from
synthesis to GDS, then ``signoff run signoff/difrx.toml -j 8`` on every check, then the project's
own checks. The clones sat beside the locked limits, so the lock check compared them. Eight
threads throughout.

==============  ========  ==========================================================  ======================
Run             Commit    What ran                                                    Verdict
==============  ========  ==========================================================  ======================
``clean3``      675fff3   ``make signoff`` from an empty build folder                 SIGNOFF FAIL, 29
                                                                                      passed, ``record``
                                                                                      failed
``record3``     675fff3   ``signoff run --only`` the checks that give figures,        PARTIAL, 12 passed,
                          ``--record``, on the ``clean3`` build                       figures written
``release``     82bf60e   ``signoff run --release -j 6`` on the ``clean3`` build      SIGNOFF PASS, 30
                                                                                      passed
``release1``    d220b67   ``make signoff`` in a clone on the ``clean3`` build; no     SIGNOFF PASS, 30
                          stage ran again, since no stage's inputs changed            passed, and 11 of 11
                                                                                      own checks
==============  ========  ==========================================================  ======================

Commits 82bf60e and d220b67 differ from 675fff3 in the run table ``runs/signoff.csv``, the
documents, the run records and the scripts of ``make views``, ``make handoff-reports`` and
``make stopstart-record``. No input of a flow stage changed, so ``make`` rebuilt nothing.

Run ``clean3``
--------------

===========================  ========  ======  =====================================================
Stage                        Start     Time    Notes
===========================  ========  ======  =====================================================
synthesis                    06:17:41  2 min   42,848 cells, 33,157 logic cells
scan, floorplan, power grid  06:19:32  0 min   53.39% starting utilization
placement                    06:19:47  4 min
clock trees                  06:24:08  2 min
global route                 06:26:04  8 min
detailed route               06:33:46  31 min
ECO                          07:04:43  30 min  1 cell resized, 4 nets routed again, 3 antenna rounds
final, GDS                   07:34:45  1 min
sign-off                     07:35     73 min  DRC 4,363 s with the kit's extra decks
own checks                   08:47:52  7 min   11 of 11 passed
===========================  ========  ======  =====================================================

Every check passed but ``record``, which compares the run's main figures with
``runs/signoff.csv``. Four of them had moved with the Kogge-Stone adders and the new ECO::

    fail cell_area_um2: 6.3467e+05, recorded as 6.2035e+05 (within 1.24e+04)
    fail setup_slack_ns: 0.29939, recorded as 0.03165 (within 0.194)
    fail synth_cells: 42848, recorded as 38239 (within 765)
    fail wire_length_um: 2.2747e+06, recorded as 2.369e+06 (within 4.74e+04)

Run ``record3`` renewed them on the same build (``--only bench,size,placement,routing,parasitics,
power,ir,slack,clocks,constrained,exceptions,goals,record --record``), and commit 82bf60e holds the
new table. ``runs/reports/signoff_clean3.txt`` has the summary lines of ``clean3``.

Run ``release``
---------------

``signoff run signoff/difrx.toml --release`` at commit 82bf60e read the ``clean3`` build and
printed::

    SIGNOFF PASS difrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC took 830 s, since a release of over 10,000 cells leaves out the kit's extra rule decks. Run
``clean3`` ran them on the same GDS and found no marker. ``runs/reports/signoff_release.txt`` has
the summary lines.

Run ``release1``
----------------

``make signoff`` at commit d220b67, in a clone whose build folder was that of ``clean3``, found
every stage up to date and went straight to sign-off (08:56 to 10:31, DRC 5,714 s with the extra
decks), then ran the project's own checks (6 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS difrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

All eleven own checks passed, the ``-bad`` twins included. ``runs/reports/signoff_release1.txt``
has the summary lines. This is the release 1.0 run.

Results
-------

===================  ==============================================================================
Check                Result (runs ``clean3`` and ``release``)
===================  ==============================================================================
slack                pclk setup +0.299 ns (``msg_req[2]`` to ``u_recovery.load_pos[0]``), worst hold
                     +0.051 ns (``sclk_a``, fast corner), 36 of 36 items
clocks               16 of 16; skew at most 0.463 ns and insertion at most 2.248 ns in
                     ``make clock-report``
antenna              no violation
routing              6 of 6, no marker
drc                  no marker in the main, well and six extra decks (``clean3``), density not checked
lvs                  10 of 10, banks as black boxes
ir                   0.164% on VDD, 0.157% on VSS
power                58.3 mW on the workload (typical corner)
gatesim              24 of 24, the final netlist from three random starts and from all ones
equiv, rtl           6 of 6 and 7 of 7; 168 of 15,036 compare points rest on 20,000 random cycles
mutants              2 of 2; one survivor, the equivalent mutant 105 (DIFRX verification,
                     Mutant survivors)
coverage             4 of 4
goals                die area 5,135,884 um2 against 5,136,000 um2, stream rate 30.72 Msps
===================  ==============================================================================

Worst path of each group
------------------------

From ``runs/reports/signoff_release_worst_paths.txt`` (run ``release``, same layout as
``clean3``):

=====  ======  ============  ==========  ================================================================
Mode   Corner  Check         Slack (ns)  Path
=====  ======  ============  ==========  ================================================================
func   slow    pclk setup    +0.299      ``msg_req[2]`` to ``u_recovery.load_pos[0]``
func   slow    sclk_a setup  +4.319      ``u_farrow.mu_h2[3]`` to ``g_channel[0].h3[16]`` (port A)
func   slow    sclk_b setup  +4.801      ``u_farrow.mu_h2[2]`` to ``g_channel[1].h3[16]`` (port B)
func   slow    reset setup   +4.979      ``pclk_rst_sync_n`` to ``stream_id[62]``
func   fast    pclk hold     +0.114      ``scan_in[3]`` to ``u_recovery.u_count_sync.meta[7]``
func   fast    sclk_a hold   +0.051      ``g_channel[1].h3[15]`` to ``u_port_a.h3_valid``
func   fast    sclk_b hold   +0.104      ``g_stream[0].base[0]`` to ``u_bank_s2_even.u_macro``
shift  slow    setup         +26.493     ``s_axis_tlast`` to ``tag_payload``
shift  fast    hold          +0.051      ``g_channel[1].h3[15]`` to ``u_port_a.h3_valid``
=====  ======  ============  ==========  ================================================================

Not checked
-----------

The kit's density rules were not run: the block carries no metal fill, since fill is the die's
(DIFRX integration notes, Fill and density). The banks' insides are black boxes to DRC and LVS.
Power leaves out glitches, because its activity comes from a run without cell delays.
