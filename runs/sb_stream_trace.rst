Trace of sb_stream's clock-to-output in release 1.2
===================================================

The views of release 1.2 (run ``views12``, the run record Hand-off views of the block) read
``sb_stream``'s late clock-to-output in ``func`` at the slow corner 99 ps later than release 1.1's,
at 3.435 ns. This record traces the rise to the extracted parasitics and the routes of the two
releases' final databases.

Run ``sbtrace`` is ``make -j4 sb-stream-trace sb-stream-trace-bad`` at commit 464e8dd, on the final
databases, DEFs and slow and fast SPEFs of release 1.1 (``build/eco1``) and release 1.2
(``build/eco2``), read only. It took 100 s, with four OpenROAD sessions of one thread each at a
time. Each session reads one database with the project's functional SDC and one SPEF a corner,
and times the path to ``sb_stream`` late and early at both corners
(``scripts/sb_stream_trace.tcl``). Three of the five cases take release 1.2's SPEFs edited by
``scripts/sb_stream_spef.py``. All figures below come from this run.

Cause
-----

The path runs from ``sb_stream$_DFF_PN0_`` (``sg13g2_sdfrbpq_1`` at 2062.08, 1092.42 um), clocked
by ``clknet_leaf_66_sclk_b_root_regs``, over its Q net ``eco1_q_2`` to the port buffer
``output13867`` (``sg13g2_buf_4`` at 2326.08, 1583.82 um) and the port net ``sb_stream``. The ECO
of release 1.2 changed no cell of the path and kept the wires of ``eco1_q_2``. Its DEF entry is
the same in both releases, and it is not among the 108 nets the ECO routed again. The port net's
SPEF entry is the same too. The clock leaf reads 0.6 fF less, and the clock still reaches the
register at 1.852 ns. Yet ``eco1_q_2`` reads 172.96 fF in release 1.2's slow SPEF against 155.96 fF
in release 1.1's, 17.0 fF more, which is the 0.165 to 0.182 pF of the path reports with the pins.

Two nets that the ECO routed again now couple to it. Neither was added by the ECO, and no other
coupling of the net moved by more than 3 aF:

===============  ===========================================  ==========  ==========
Aggressor        Net                                          Slow (fF)   Fast (fF)
===============  ===========================================  ==========  ==========
``eco1_net_12``  release 1.1's D net of ``sb_stream``, now     16.928      11.876
                 ``eco1_cell_6`` to ``ANTENNA_37`` only
``net12910``     reset branch of port B's Farrow registers    1.455       1.021
Ground           the net's own ground capacitance             -1.374      -0.964
===============  ===========================================  ==========  ==========

``eco1_net_12`` is the old stream input. In release 1.1 the ``rst_n & ~stream`` gate
``eco1_cell_6`` (``sg13g2_a21oi_1`` at 1819.20, 1296.54 um, 243 um west and 204 um north of the
register) drove the register's D pin and the antenna diode ``ANTENNA_37`` beside it. The ECO's
``data`` edit gives D a new inverter, and its sweep keeps a gate whose only load is a diode (the
run record Functional ECO of release 1.2, Bring-up), so ``eco1_cell_6`` stays and its net lost a
pin and was routed again. The router took it down a Metal4 track at x = 1820.64 um from y = 1297.38
to 1090.74 um, one 0.48 um pitch east of ``eco1_q_2``'s own Metal4 riser at x = 1820.16 um (y =
1103.76 to 1298.64 um), so the two run side by side for 193.6 um. From there it goes east on Metal3
between y = 1090.7 and 1094.1 um to the diode at 2061.12, 1093.68 um, 8 um or more below the Q
net's Metal3. In release 1.1 the same net ran on Metal3 along y = 1297 um and down Metal2 at x =
2062 um, away from the Q net. ``eco1_cell_6`` takes its B1 input from ``eco1_q_2``, so when the
victim rises the aggressor falls just after it, unless it is low already.

``net12910`` is driven by ``place12910`` and lost the resets of
``u_port_b.u_farrow.g_channel[0].c0_at_h2[2]``, ``[3]`` and ``[9]`` to the ECO's new reset branch.
Its new Metal3 piece from x = 2215.20 to 2226.72 um at y = 1106.70 um lies one track above the Q
net's Metal3 at y = 1106.28 um for 11.5 um. The coupling of each net is placed by the route alone,
since the SPEF nodes carry no coordinates.

From ``build/trace/sb_stream/couplings.txt``::

    corner slow, release 1.2 against release 1.1
    net eco1_q_2 total 172.962 fF ground 114.058 fF coupling 58.904 fF to 20 nets
    coupling eco1_net_12 16.928 fF against 0.000 fF, change +16.928 fF
    coupling net12910 1.455 fF against 0.000 fF, change +1.455 fF
    coupling net11503 1.213 fF against 1.215 fF, change -0.003 fF
    net eco1_q_2 total 155.957 fF ground 115.432 fF coupling 40.524 fF to 18 nets

The heavier Q net slows the register's clock-to-Q by 76 ps, and the slower Q edge (1.039 to
1.144 ns) slows the port buffer by 22 ps. From ``report_checks -path_delay max -fields {cap slew
input_pins}`` at the slow corner (``build/trace/sb_stream/release11/paths.txt`` and
``release12/paths.txt``)::

    release 1.1
       Cap     Slew    Delay     Time   Description
              0.046    0.001    1.852 ^ sb_stream$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.165    1.039    1.063    2.915 ^ sb_stream$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
              1.040    0.021    2.936 ^ output13867/A (sg13g2_buf_4)
     0.012    0.093    0.458    3.394 ^ output13867/X (sg13g2_buf_4)
              0.093    0.001    3.394 ^ sb_stream (out)
                                7.722   slack (MET)

    release 1.2
              0.046    0.001    1.852 ^ sb_stream$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.182    1.144    1.139    2.991 ^ sb_stream$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
              1.144    0.021    3.013 ^ output13867/A (sg13g2_buf_4)
     0.012    0.097    0.480    3.492 ^ output13867/X (sg13g2_buf_4)
              0.097    0.001    3.493 ^ sb_stream (out)
                                7.665   slack (MET)

These figures take the project SDC, which drives ``sclk_b`` from an ``sg13g2_buf_4``, where the
views' flat timing sets no driving cell. They read 58 ps above the views' 3.336 and 3.435 ns, and
the rise is the same, 98.7 ps here against 99 ps there.

Share of each part
------------------

Release 1.2 was timed again three times with its Q net edited in both corners' SPEFs, once without
the coupling to ``eco1_net_12``, once without the coupling to both new neighbours, and once with
the Q net's section of release 1.1's SPEF. OpenSTA takes every coupling capacitor to ground at its
full value, so grounding the new couplings is what release 1.2's figures already do, and leaving
them out is the test. Late arrival at ``sb_stream`` in ``func`` (ns), and the change against
release 1.1 (ps):

================================  ===============  ======  ======  ======  ======
Case                              Q net, slow      Slow    Change  Fast    Change
================================  ===============  ======  ======  ======  ======
release 1.1                       0.165 pF         3.3943          1.2664
release 1.2                       0.182 pF         3.4930  +98.7   1.2938  +27.4
release 1.2, no ``eco1_net_12``   0.165 pF         3.3954  +1.1    1.2670  +0.6
release 1.2, no new neighbours    0.163 pF         3.3868  -7.5    1.2644  -2.0
release 1.2, Q net of 1.1         0.165 pF         3.3948  +0.5    1.2668  +0.4
================================  ===============  ======  ======  ======  ======

So the rise splits as follows:

==========================================  ===========  ===========
Part                                        Slow (ps)    Fast (ps)
==========================================  ===========  ===========
coupling to ``eco1_net_12``                 +97.6        +26.8
coupling to ``net12910``                    +8.6         +2.6
less ground capacitance on the Q net        -8.0         -2.4
clock, port buffer and port net otherwise   +0.5         +0.4
total                                       +98.7        +27.4
==========================================  ===========  ===========

By stage at the slow corner, the clock to the register moved by under 1 ps, the register's
clock-to-Q by +76.0 ps, the Q net's wire by +0.7 ps, the port buffer by +22.0 ps and the port net
by 0. The early arrival rose by 70.5 ps at the slow corner and 19.6 ps at the fast one.

Budget and slack
----------------

The ``sb_*`` outputs have 6.5 ns of output delay and 0 ns of hold against ``sclk_b`` (16.276 ns,
0.5 ns setup and 0.05 ns hold uncertainty), counted from the register nearest the clock's mean
arrival (``constraints/func.sdc`` and the sample-port limits of ``signoff/difrx.limits.toml``).
Slack at ``sb_stream`` in ``func`` (ns):

============  ===========  ===========  ==========  ==========  ====================================
Release       Setup, slow  Setup, fast  Hold, slow  Hold, fast  Budget's reference pin (slow, fast)
============  ===========  ===========  ==========  ==========  ====================================
1.1           +7.723       +8.759       +1.171      +0.355      ``u_port_b.first_newer[3]/CLK``
                                                                (1.841, 0.750 ns)
1.2           +7.665       +8.742       +1.204      +0.365      ``sclk_b_out_rst_sync_n_scan/CLK``
                                                                (1.882, 0.760 ns)
============  ===========  ===========  ==========  ==========  ====================================

The budget is not at risk. The port has 7.665 ns to spare at the slow corner, and the Q net,
0.182 pF with a 1.144 ns edge, stays well inside the register's 0.3 pF and 2.507 ns limits of the
slow library. Nothing in the design was changed. The setup slack fell by 58 ps rather than 99 ps
because the budget's reference moved to ``sclk_b_out_rst_sync_n_scan``, the scan flip-flop that
the ECO made and put on a leaf of its own, whose clock arrives 41 ps later at the slow corner than
that of release 1.1's reference register.

The trace stops rather than time a path without parasitics, so each net of the path must read wire
capacitance at both corners. ``make sb-stream-trace-bad`` hands it release 1.2's fast SPEF without
``eco1_q_2``'s section, and it stopped there, as it must::

    ERROR sb_stream_trace: eco1_q_2 has no parasitics
    the trace stopped on the missing eco1_q_2, as it must

A first version that read the SPEFs with ``read_spef -name`` timed every case on pin loads alone
(1.890 ns at the slow corner) while ``report_parasitic_annotation`` counted the nets as annotated.
That is why the trace checks wire capacitance itself.

What was not checked
--------------------

- No crosstalk analysis was run. The static figures ground the coupling at its full value, but
  ``eco1_net_12`` is driven from the victim itself through ``eco1_cell_6``'s B1 input and falls
  just after it rises, so the delay with that switching could be larger. Noise on the Q net was
  not looked at either.
- The three edited cases change the SPEF, not the layout. No layout without the new neighbours was
  routed or extracted, and the fall of the ground capacitance is taken as the extraction gave it.
- Only ``sb_stream`` in ``func`` was traced. ``shift``, the other ``sb_*`` and ``sa_*`` outputs,
  and the other nets that ``eco1_net_12`` now couples to (7.96 fF to ``net12415``, for one) were
  not timed.
- ``eco1_cell_6`` is a dead gate. It drives 80.8 fF of wire (slow) to a diode only, and 333 of
  the 1,200 um of ``eco1_q_2``'s wire, its Metal4 riser and the Metal3 west of
  ``u_port_b.g_stream[1].frac[0]``, reach only its B1 pin. Removing the gate and its diode would
  take both the coupling and that wire off the path, but the diode's removal is what made
  ``repair_antennas`` crash during the ECO's bring-up, and the budget does not call for it, so it
  was neither tried nor estimated.
- The DIFRX physical design, Functional ECO of release 1.2, said that the release 1.1 gates of
  ``rst_n & ~stream`` are swept with the diode that one of them fed. The layout keeps port B's
  gate and its diode, as the ECO's run record says. The document now says so.
- The build folder's copies of releases 1.1 and 1.2 were taken as they are. Their DEFs were not
  compared with those of runs ``clean4`` and ``clean7`` here.

Release 1.3
-----------

Release 1.3 makes ``eco1_cell_6`` a spare (DIFRX physical design, Spare cells), so its B1 pin
leaves ``eco1_q_2``, whose wire to that pin is routed again. ``make sb-stream-trace`` at the
spare ECO's layout of run ``eco3-dev`` (case ``release13``) reads the Q net at 0.107 pF (slow),
and the late clock-to-output at the slow corner falls to 3.0586 ns, 336 ps below release 1.1's and
435 ps below release 1.2's:

=========  =================  ===========  ===========  ==========  ==========
Release    Q net, slow (pF)   Setup, slow  Setup, fast  Hold, slow  Hold, fast
=========  =================  ===========  ===========  ==========  ==========
1.1        0.165              7.723        8.759        1.171       0.355
1.2        0.182              7.665        8.742        1.204       0.365
1.3        0.107              8.100        8.869        0.886       0.277
=========  =================  ===========  ===========  ==========  ==========

Slack in ns against the ``sb_*`` budget, ``func``. The early clock-to-output falls with it, so the
hold slack at the port drops by 88 ps at the fast corner and stays positive.
