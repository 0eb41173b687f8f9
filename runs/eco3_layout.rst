Spare cells of release 1.3
==========================

Release 1.3 adds 147 groups of spare cells to release 1.2's routed layout (DIFRX physical design,
Spare cells). ``make eco3-plan`` wrote ``eco/eco3.groups`` from release 1.2's final database, and
``make eco3-gds`` placed the groups with ``flow/eco_spares.py``. This record covers how the ECO was
brought up and what it changed.

Runs
----

================  ========  ======================================================================
Run               Commit    What ran
================  ========  ======================================================================
``eco3-dev``      55dabf4   ``make eco3-gds`` on the build folder of run ``clean7`` (release 1.2
                            of commit 438b540), then ``signoff run signoff/difrx_eco3.toml
                            --record`` on every check, the project's own checks, the views, the
                            hand-off reports and the stop/restart record on its layout
================  ========  ======================================================================

Bring-up
--------

The first plan placed the groups by free sites alone, and the ECO found no run of 35 free sites
for a flip-flop near one centre. The plan now starts from a run of fillers wide enough for the
flip-flop, and the ECO places every group's flip-flops before any smaller cell, so that a
neighbour's gates cannot split that run. The ECO first also mapped each cell to one row at its
height, while the rows are split around the banks, so it saw no free site in four of five row
pieces; it now takes the row that spans the cell.

In the first placement every spare overlapped a filler. Every start cell had been locked before
``remove_fillers``, which leaves locked fillers in place, and ``check_placement`` reported the
overlaps while ``evalTclString`` returned its error as text, so the script went on. Fillers now stay
unlocked, the script checks that none is left, and every Tcl call that fails stops the ECO.

Sign-off's netlist reader then refused the layout, because each tie cell and its net had the same
name (``spare_g000_tie_0``). Tie nets are now named ``spare_gNNN_low_N``. The first
sign-off of the frozen table also counted each spare flip-flop as a new clock-tree sink (294 of
them) and found no change to match ``FILLER_*``, since it does not compare fillers. The table now
excepts the spare flip-flops by pattern and lists no filler.

The review of the plan (DIFRX design review, Release 1.3 spare cells) doubled the flip-flops of a
group and added a diode, so the ECO was made again: 147 groups instead of 144.

Run ``eco3-dev``
----------------

The ECO's own steps (``build/eco3/eco/eco.txt``), then extraction and the GDS, from the times of
their files:

===============================  ========  =======  ==============================================
Step                             Start     Time     Result
===============================  ========  =======  ==============================================
plan (``make eco3-plan``)        -         0.3 min  147 groups: 72 ``pclk``, 37 ``sclk_a``, 38
                                                    ``sclk_b``
ECO: groups placed, tied         02:00:56  18 s     1,765 cells, 10,618 fillers out
ECO: global and detailed route   02:01:15  631 s    445 nets without wires, 1,448 markers after
                                                    the first pass, 0 after the fourth
ECO: antennas                    02:11:46  470 s    2 nets over the ratio, 1 round, 3 diodes
ECO: fillers                     02:19:36  12 s     8,591 new fillers in the gaps
extraction and slack             02:19:50  1 min    setup +0.291 ns, hold +0.060 ns (flow's
                                                    extraction)
final database and GDS           02:20:47  0.5 min
===============================  ========  =======  ==============================================

The first try of the same layout, under heavier load, took 828 s to route.

====================================  =============================================================
Item                                  Run ``eco3-dev``
====================================  =============================================================
groups                                147, each two ``sdfrbpq_1``, one each of ``inv_1``,
                                      ``buf_4``, ``dlygate4sd3_1``, ``nand2_1``, ``nor2_1``,
                                      ``a21oi_1`` and ``antennanp``, and three ``tielo``
cells added                           1,765 (1,618 by sign-off, which counts no diode)
start cells reused                    1, ``eco1_cell_6`` of group g047, tied by its own tie cell
cells moved, resized or removed       0
fillers removed                       10,618 (``build/eco3/place/removed_fillers.txt``), and 8,591
                                      placed in the gaps beside the spares
nets routed                           445: 442 tie nets and the three that ``eco1_cell_6`` left
nets whose wires changed              871 (sign-off ``frozen``)
farthest sink from a spare flip-flop  147.5 um (``sclk_a``), limit 150 um
spare flip-flops within reach         at least 1 and a median of 4 for every sink, 2 to 4 at each
                                      place where release 1.2 added a register
group spread                          every spare within 28.9 um of its group's first flip-flop
====================================  =============================================================

Before and after
----------------

Sign-off's figures of release 1.2 (run ``clean7``) and of this layout (run ``eco3-dev``), with the
kit's slow, typical and fast corners, 5% OCV and the extracted parasitics of each layout:

======================================  ============  ============  ==========
Figure                                  Release 1.2   Release 1.3   Change
======================================  ============  ============  ==========
setup, ``func``, slow                   +0.2907 ns    +0.2909 ns    +0.2 ps
setup, ``func``, fast                   +3.8124 ns    +3.8122 ns    -0.3 ps
setup, ``shift``, slow                  +26.4854 ns   +26.4969 ns   +11.4 ps
setup, ``shift``, fast                  +28.3280 ns   +28.3270 ns   -1.0 ps
hold, ``func``, slow                    +0.3185 ns    +0.3230 ns    +4.5 ps
hold, ``func``, fast                    +0.0821 ns    +0.0827 ns    +0.6 ps
hold, ``shift``, slow                   +0.2795 ns    +0.2805 ns    +1.0 ps
hold, ``shift``, fast                   +0.0777 ns    +0.0789 ns    +1.3 ps
clock skew at the ports' registers      0.4375 ns     0.4430 ns     +5.5 ps
``pclk`` arrival, slow                  2.1852 ns     2.1864 ns     +1.1 ps
``sclk_a`` arrival, slow                1.9587 ns     1.9606 ns     +2.0 ps
``sclk_b`` arrival, slow                1.7881 ns     1.7899 ns     +1.8 ps
``scan_clk`` arrival, ``shift``, slow   2.0699 ns     2.0707 ns     +0.8 ps
``pclk`` arrival, fast                  0.9183 ns     0.9189 ns     +0.6 ps
``sclk_a`` arrival, fast                0.8074 ns     0.8088 ns     +1.4 ps
``sclk_b`` arrival, fast                0.7421 ns     0.7439 ns     +1.8 ps
``scan_clk`` arrival, ``shift``, fast   0.8719 ns     0.8727 ns     +0.8 ps
static IR drop                          1.973 mV      1.975 mV      +0.002 mV
power on the workload                   58.361 mW     58.359 mW     -0.002 mW
leakage                                 13.7 uW       14.0 uW       +0.4 uW
cell area                               636,100 um2   667,596 um2   +4.95%
wire length                             2,292 mm      2,307 mm      +0.64%
======================================  ============  ============  ==========

Every change is within a few picoseconds, and the largest, the shift setup at the slow corner, is
on a path with 26 ns to spare. The hand-off reports (``runs/reports/handoff_*.txt``) show the
same: slack by group within 5 ps, and clock insertion and skew of each tree within 7 ps
(``sclk_a``'s latest sink at the slow corner, 2.137 to 2.144 ns). The one large change is at
``sb_stream``, whose ``Q`` net no longer reaches the reused gate, and whose late clock-to-output
fell by 435 ps (run record sb_stream clock-to-output in release 1.2, Release 1.3).

Detailed routing moved the wires of 431 nets of release 1.2, 45 clock nets among them, the
``sclk_a`` root trunk included, while it cleared its markers around the new pins. No clock cell or
sink changed (sign-off ``frozen``, ``clock_tree``), but the moved wires shift arrivals by a few
picoseconds: ``sa_*``'s late clock-to-output rose by 10 ps in the views (the run record Hand-off
views of the block, Release 1.3). Holding those wires, by making them special nets for the
router, was not tried.

Sign-off
--------

``signoff run signoff/difrx_eco3.toml --record`` on this layout printed::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 5140 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS difrx-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

It took 86 minutes at ``-j 4``, beside the project's own checks. All 38 own checks passed on the
same build (``make own-checks``, 61 minutes), the eight of release 1.3 among them.

Not checked
-----------

No metal-only change was made with the spares. The layout was made on the build folder of run
``clean7``. Run ``clean8``, ``make eco3-gds`` in a fresh clone of commit 7d19ef3 with an empty
build folder, built releases 1.0 to 1.3 again, and each DEF equals that of runs ``clean7`` and
``eco3-dev`` byte for byte. No ``make signoff`` in a fresh clone has yet run on it.

.. image:: difrx_eco3.png
