Flow runs of release 2.0
========================

Release 2.0 runs the flow of release 1.0 on the window store's RTL, with the same floorplan, macro
places, pins and power grid, which the scripts find by query.

First layout (``r20-layout1``)
------------------------------

The head at commit 993095e went through every stage to GDS in about an hour beside other jobs
(detailed routing 19 minutes). Synthesis gave 34,577 logic cells against release 1.2's 33,283, and
the floorplan's utilization rose from 53.39% to 53.89%, inside the 53% +-1 point of the target.
Global routing ended with no overflow and the ECO stage with setup +0.482 ns and hold +0.050 ns.
Sign-off's ``slack`` found one miss, -0.007 ns of hold in ``shift`` at the fast corner on four
endpoints of ``u_port_a.u_wcount_sync`` (``runs/power_release_2_0.rst``).

::

    [INFO GRT-0096] Final congestion report:
    Total          2411373        349368           14.49%             0 /  0 /  0
    routed           setup slow   0.482 ns (0 below 0)  hold fast   0.008 ns (0 below 0)
    after ECO        setup slow   0.482 ns (0 below 0)  hold fast   0.050 ns (0 below 0)

Placement failure in CI (``ci2``)
---------------------------------

With the lapping guard of commit 1b7c029 the netlist changed a little, and CI's placement stopped
in the first legalisation:

::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  u_parser.in_data\[44\]
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left that register at (331.4, 17.7) um, inside bank ``u_bank_s0_odd``
(111.4 to 796.9 by 15.1 to 400.5 um), pulled down by the write data bus that runs to all eight
banks. The nearest free row is 383 um above it and the nearest channel 465 um to the side, both
beyond the legaliser's default reach of 100 rows (378 um) and 500 sites (240 um). The global
placement itself had converged normally (overflow 0.099). The legaliser now reaches 600 um in both
directions (``DPL_MAX_DISPLACEMENT_UM``), which covers a bank's height; the legaliser searches
outward from each cell, so the reach matters only for a cell that finds no row nearer. The
placement of ``ci2``'s netlist then passed with no failure.

Spare groups in the flow (``spares-dev``)
-----------------------------------------

The new ``spares`` stage ran on ``r20-layout1``'s clock-tree database (commit 993095e's RTL), then
``make route eco gds`` at eight threads. It placed 153 groups with no design cell moved, global
routing ended with no overflow and detailed routing with no violation, and the ECO stage ended at
setup +0.428 ns and hold +0.049 ns (+0.482 and +0.050 without spares). Sign-off's ``placement``,
``routing``, ``antenna`` and ``gatesim`` passed, and so did ``spare-reach``, ``scan-sim``,
``scan-reset-shift``, ``check-floorplan`` and their twins (DIFRX physical design, Spare cells).

``make clock-report`` failed, on this layout and on ``r20-layout1`` alike, so the spares are not
its cause. At the slow corner ``sclk_a`` has 2.796 ns of insertion and 0.777 ns of skew,
``sclk_b`` 0.690 ns of skew, and ``scan_clk`` 2.969 ns of insertion (3.067 ns with spares) and
1.102 ns of skew, against 2.7 and 0.6 ns. Release 1.3 had 2.25 ns and 0.470 ns. The window store
puts 16 clock gates into each port's tree, in front of 512 entries, and the tree builder was not
told to balance the gated leaves with the others. This is open (``signoff/pending``).

Second layout, with the lapping guard and spares (``r20-layout2``, failed)
--------------------------------------------------------------------------

The head at commit b0f63b4 (the RTL of commit 1b7c029, the legaliser's reach of 600 um and the
spares stage) ran from synthesis. Placement passed and the spares stage placed 172 groups (1,376 spares,
no design cell moved), but global routing stopped with 552 overflowing edges:

::

    Metal2          544885        181043           33.23%             0 /  2 / 73
    Metal3          642894        241428           37.55%             2 /  0 / 128
    Metal4          546019         63572           11.64%             1 /  2 / 103
    Metal5          677575         74590           11.01%             3 /  0 / 248
    Total          2411373        560633           23.25%             6 /  4 / 552
    [ERROR GRT-0116] Global routing finished with congestion.

The routing demand is 60% above ``r20-layout1``'s (349,368), and the cause lies in global
placement, not in the spares: its wire length ended at 4.06e6 against 2.96e6 in ``r20-layout1``.
In its last 60 iterations, after the timing-driven resize, the wire length rose from 1.83e6 to
4.06e6 while the overflow fell from 0.18 to 0.099, where ``r20-layout1`` had settled. The netlists
differ by the lapping guard alone, a few dozen cells, so the timing-driven placement of this
design is not stable against small changes. The next step is to read the placed database's
density and the congestion map, and to hold global placement to a stable end (its last phase and
the timing-driven weights) rather than to change the routing. Not run: detailed routing, the ECO
stage and every check on this layout.

Stable placement and room for spares (``r20-layout3a``, stopped after global routing)
-------------------------------------------------------------------------------------

The head at commit 3f68311 carries the mended RTL and ran from synthesis. Three things had made
``r20-layout2``'s global placement wander, and each has its own fix in ``flow/global_place.tcl``:

* The legaliser takes the pin-edge strip's partial blockage (50%) as a hard one and empties its
  rows, so the cells that global placement had left there were packed at 95 to 99% into the rows
  above. Global placement now sees the strip at density 0, as the legaliser does.
* The tie cells of the banks' constant pins, held by nothing but one tie net, were blown by the
  last iterations' density penalty out of the mid channel to the north edge. They are fixed
  during global placement.
* The timing-driven iterations kept their repair buffers at an overflow of 0.19, and the density
  penalty later pushed those out of the channel, up to 1.6 mm from the pins that they drive. Only
  the net weights are kept now (``GPL_KEEP_RESIZE_BELOW_OVERFLOW`` = 0); repair comes after.

Even so the rows above the strip stay packed, and the spares stage found no room for a group
within reach of a few upper bank pins:

::

    ERROR spares: 5 sinks of pclk lie beyond every candidate: bank pin u_bank_s0_even.u_macro/A_DIN[17] (537, 886), ...

The floorplan now keeps boxes of 60 x 20 um free above each upper bank's pin edge, one every
140 um, and the spares stage releases them (``SPARE_RESERVE_*``). A first try with boxes of
40 x 15 um still left 12 pins unreached, since a group needs twice its 106 sites free within a
window of 30 x 30 um. With the larger boxes the stage placed 165 groups (1,320 spares, 3.10%),
farthest sink 143.1 um, no design cell moved.

==========================  ===================  ===================
Figure                      ``r20-layout2``      ``r20-layout3a``
==========================  ===================  ===================
global placement HPWL, end  4.06e6 um            1.56e6 um
legalised HPWL              not recorded         2.30e6 um
global route demand         560,633              373,796
overflowing edges           552                  0
==========================  ===================  ===================

At the clock-tree stage ``make clock-report CLOCK_STAGE=cts`` still failed on insertion (``pclk``
2.904 ns at the slow corner, latest sink ``u_bank_s3_even`` ``A_CLK``; ``scan_clk`` 2.888 ns),
while skew was within 0.6 ns in every domain. The floorplan's starting utilization was 54.02%,
just outside 53% +-1 point, which check-floorplan fails: the mends added about 0.1 point to the
window store's 0.5. The run was stopped after global routing for the change below.

Shared ties (``r20-layout3``)
-----------------------------

``repair_tie_fanout`` gives every load a tie of its own, which made 1,800 ``tielo`` and 467
``tiehi`` cells, 16,450 um2 or a third of a point of utilization. Its ``-max_fanout 8`` changed
nothing (the same 1,800 and 467 were inserted), so the floorplan joins the loads of neighbouring
ties itself, in the order of the load pins' names, up to eight a tie (``TIE_MAX_FANOUT``, the
Liberty fanout limit). That left 232 ``tielo`` and 59 ``tiehi`` cells, 282 of them with eight
loads, no net undriven, and a starting utilization of 53.73%.

Shared ties, routed (``r20-layout3``)
-------------------------------------

The head at commit f0c768e (the RTL of commit 9b9dc28 with the mends) ran from the floorplan to
GDS at eight threads, beside other jobs. Global routing ended with no overflow, demand 372,305
(15.44%), and detailed routing with no violation. The spares stage placed 161 groups (1,288
spares, 3.03% of 42,565 logic cells), farthest sink 140.0 um, no design cell moved; ``make
spare-reach`` passed on the final database. The shift ECO stage found two hold misses that the
func ECO had left and mended them:

::

    eco        routed           setup slow   0.480 ns (0 below 0)  hold fast  -0.016 ns (11 below 0)
    eco        after ECO        setup slow   0.478 ns (0 below 0)  hold fast   0.052 ns (0 below 0)
    eco_shift  routed           setup slow  25.184 ns (0 below 0)  hold fast  -0.010 ns (2 below 0)
    eco_shift  after ECO        setup slow  25.184 ns (0 below 0)  hold fast   0.044 ns (0 below 0)

``make clock-report`` on the final database failed on one figure, ``scan_clk`` skew 0.896 ns in
shift at the slow corner (latest sink ``u_bank_s0_odd`` ``B_CLK``). Every func tree met both
limits (slow corner, insertion and skew: ``pclk`` 2.213 and 0.416 ns, ``sclk_a`` 2.591 and
0.537 ns, ``sclk_b`` 2.358 and 0.595 ns). The picture is ``runs/difrx_r20_layout3.png``.

A full ``signoff run signoff/difrx.toml -j 8`` on this layout was started at the end of the session
and stopped with it. Before that, 22 checks had passed, among them frozen, clocks, power, gatesim
(24 of 24), electrical, antenna, crossings and equiv, and slack had failed on one item alone: the
pending row of release 2.0's first shift hold miss, which nothing failed under any more, so the row
is removed. The per-instance file of its power check (``power/instances.tsv``) sums to 41.07 mW on
the workload. Not reached: mutants (which passed in the function run of the same RTL), drc, lvs, ir,
routing, rtl, levels, goals, faults, rebuilt and record, and the
release bars; none of the own checks that need a final database ran except ``clock-report`` and
``spare-reach``.

Balanced trees (``cts-try``, routed, ECO not run)
-------------------------------------------------

``r20-layout3``'s placement, with two changes to the tree stage, ran through detailed routing.
The tree builder hangs the window store's clock gates on the banks' tree, in clusters of four up
to 1.4 mm across, and to balance them it put up to seven delay buffers before a gate and six more
into the register tree; clusters of two within 200 um (``CTS_MACRO_CLUSTER_*``) need 44 delay
buffers instead of 72. Each clock mux also drove the wires to both of its trees itself, which
took 0.4 to 0.7 ns; a ``buf_16`` now stands beside each mux, inserted after the tree since the
builder skips a net that already has a buffer. Global routing ended with no overflow, setup
+0.225 ns and hold +0.050 ns after repair, and detailed routing with no violation. ``make
clock-report`` on the routed database passed in both modes:

==========================  =======================  ====================
Slow corner                 ``r20-layout3`` final    ``cts-try`` routed
==========================  =======================  ====================
``pclk`` insertion, skew    2.213, 0.416 ns          2.026, 0.424 ns
``sclk_a`` insertion, skew  2.591, 0.537 ns          2.005, 0.324 ns
``sclk_b`` insertion, skew  2.358, 0.595 ns          1.931, 0.336 ns
``scan_clk`` ins., skew     2.646, 0.896 ns          2.063, 0.505 ns
==========================  =======================  ====================

The run was stopped in its ECO stage at the end of the session, so it has no final database, and
no sign-off check ran on it. The flow of the head carries these tree settings, so the next layout
is built with them.

Release 2.0 layout (``r20-layout4``)
------------------------------------

The head at commit eac7574 (the RTL of commit 9b9dc28 with the mends, the tree settings of commit
4074a3d) ran from the clock-tree stage of ``r20-layout3``'s placement to GDS at eight threads, in
85 minutes. Stage start times:

==================  ========  ================================================================
Stage               Start     Result
==================  ========  ================================================================
clock trees         06:50:30  both modes' trees, a ``buf_16`` beside each clock mux
spares              06:52:39  159 groups (1,272 spares, 2.99% of 42,484 logic cells), farthest
                              sink 140.0 um, no design cell moved
global route        06:53:24  no overflow, demand 372,086 (15.43%); setup +0.225 ns and hold
                              +0.050 ns after repair; 90 antenna violations, cleared with 92
                              jumpers and 13 diodes
detailed route      07:10     no violation (23.5 minutes)
func ECO            07:36:54  6 cells added or resized, 40 nets rerouted, two antenna rounds
shift ECO           08:03:52  nothing to mend
final, GDS          08:14:15  GDS written at 08:15
==================  ========  ================================================================

::

    eco        routed           setup slow   0.492 ns (0 below 0)  hold fast   0.014 ns (0 below 0)
    eco        after ECO        setup slow   0.490 ns (0 below 0)  hold fast   0.052 ns (0 below 0)
    eco_shift  routed           setup slow  25.285 ns (0 below 0)  hold fast   0.052 ns (0 below 0)

The routed trees equal those of ``cts-try``, and ``make clock-report`` passed on the routed and on
the final database (slow corner, insertion and skew: ``pclk`` 2.026 and 0.424 ns, ``sclk_a``
2.005 and 0.324 ns, ``sclk_b`` 1.931 and 0.336 ns, ``scan_clk`` 2.063 and 0.505 ns). The picture
is ``runs/difrx_r20_layout4.png``.

The first round of own checks on this database failed the four-state run and the gate-level runs
with SDF delays before they simulated anything: Icarus Verilog could not elaborate the load
ratio's clamp, whose case read part selects of a packed array word inside a loop
(``difrx_recovery.sv:271: error: A reference to a net or variable (`s') is not allowed in a
constant expression``). Commit 5695a0c moves the clamp into a function. Synthesis of that RTL gave
a netlist and database equal byte for byte to this run's, so no later stage ran again.

``make views`` on this database first failed its model table at two figures, ``sa_*`` and
``sb_*`` early clock-to-output in shift at the slow corner, each 5 ps above flat timing with the
derates; every other early clock-to-output at the slow corner was 4 to 5 ps above as well. The
bare model holds the late clock-to-output, and the early library was anchored on the early bare
figure, which lies up to 5.4 ps below the late one in this layout (``s_axis_tready``, shift, slow:
2.980 against 2.986 ns). Anchored on the late bare figure (commit 5695a0c), every figure lies
within 1 ps of flat timing again.

The second round of ``make own-checks`` passed the four-state run but failed ``gate-delay-stall``
and ``gate-delay-ctrl`` on the same error: their copy of the RTL was made again only when
``design.json`` changed, so it still held the old clamp. The rule now depends on every RTL file of
``design.json``, and ``gate-delay-stall``, ``gate-delay-ctrl`` and ``gate-delay-ctrl-bad`` then
passed, run one after another on their own (stall: 0 failing edges over 60 and 59 stops a port at
the slow and fast corners). Every other own check passed in that round, 27 in all with these.

Sign-off (``r20-signoff``)
--------------------------

``signoff run signoff/difrx.toml --record -j 8`` on this database, with the pending list empty
and the inputs of commit 4b66866, printed SIGNOFF PASS: 30 checks passed, and rebuilt, levels,
faults and record were not applicable (record wrote its 15 figures). It took 70 minutes, 68 of
them in drc (4,050 s, two extra decks of one thread each). ``--release`` on the same build then
printed SIGNOFF PASS with 31 checks, record among them. Excerpts:
``runs/reports/signoff_r20_layout4.txt`` and ``runs/reports/signoff_r20_layout4_release.txt``.

==========================  ================  ================
Figure                      ``clean9`` (1.3)  ``r20-signoff``
==========================  ================  ================
setup, slow                 +0.291 ns         +0.488 ns
hold, worst mode            +0.079 ns         +0.054 ns
logic cells (synthesis)     33,283            35,142
cell area                   634,673 um2       715,204 um2
wire length                 2.27e6 um         2.72e6 um
power on the workload       58.36 mW          40.79 mW
==========================  ================  ================

Not done: one ``make signoff`` from a fresh clone with an empty build folder, which would rebuild
release 1.3 and this layout and time both.
