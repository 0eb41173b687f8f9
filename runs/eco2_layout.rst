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
