Hand-off views of the block
===========================

The die takes ``difrx`` as a hardened block, so it needs the block's layout, abstract, timing
models, netlists, parasitics and constraints. ``make views`` writes all of them into
``build/views/`` from the final database ``$(BUILD_DIR)/final/difrx.odb`` and the GDS that
``make gds`` merged. It takes the database by path and never runs a stage of the flow, and each
OpenROAD or OpenSTA session in it runs at two threads. The views are rebuilt, never committed.

All figures below come from one run of ``make views`` at commit 0137d9b (about eight minutes) on the
final database of run ``clean3`` at commit 675fff3 (its ``build/flow/final/difrx.odb`` and
``difrx.gds``). Two earlier findings,
the failed read-back of the first SDC and the read-backs failed by hand, come from a run on the
final database of sign-off run ``clean2`` at commit 93a220a, and name that run.

==============================  ===================================================  =========================
File                            Contents                                             Written by
==============================  ===================================================  =========================
``difrx.gds``                   layout with the cells' and SRAMs' own layouts        ``make gds``, copied
``difrx.lef``                   abstract of the 3204.48 x 1602.72 um block, 158      ``write_abstract_lef``
                                signal pins on Metal4 at the north edge, VDD and
                                VSS on the TopMetal1 straps, obstructions on
                                Metal1 to Metal5 and TopMetal1, nothing on
                                TopMetal2
``difrx_slow.lib``,             timing model of the functional mode at each corner   ``write_timing_model``
``difrx_fast.lib``
``difrx.v``, ``difrx_pwr.v``    netlist, plain and with supply pins                  ``write_verilog``
``difrx_slow.spef``,            parasitics from ``extract_routed``, the kit's        ``flow/extract.tcl``
``difrx_fast.spef``             OpenRCX rules at 1.12 and 0.88 times the wire
                                capacitance
``difrx_MODE_CORNER.sdc``       stand-alone constraints of ``func`` and ``shift``    ``flow/views_sdc.tcl``
                                at each corner
``difrx.def``                   placed and routed design                             ``write_def``
``difrx_model_vs_flat.rst``     the models against flat timing (below)               ``scripts/views_table.py``
``readback.txt``                verdict of each read-back                            ``scripts/views.mk``
==============================  ===================================================  =========================

Constraints
-----------

The project's SDCs count the port budgets from the clock's mean arrival at its registers, and
the register nearest the mean becomes the budgets' reference pin. The stand-alone SDC replaces that
pin by its arrival on the routed tree, late under ``-max`` and early under ``-min``, and keeps
the clocks, case analysis, port environment and every exception with its comment. The arrival
moves by more than a nanosecond between the corners, so each mode gets one SDC a corner:

==========  ==================  ==================
Clock       slow, late (ns)     fast, late (ns)
==========  ==================  ==================
pclk        2.297               0.931
sclk_a      2.059               0.826
sclk_b      1.877               0.762
scan_clk    2.177               0.887
==========  ==================  ==================

An input budget starts at that arrival, while an output budget is taken off the capture edge that
arrives there, so the output delay is the budget minus the arrival. The first generated SDC added
it for outputs too, and its read-back on run ``clean2`` failed. ``s_axis_tready`` read a setup
slack of -1.373 ns against +3.214 ns with the project SDC, twice that run's 2.294 ns arrival apart.
With the sign mended, every port slack of both modes and corners is within 0.05 ps of the project
SDC's.

Timing models
-------------

Each corner's model is written in an OpenROAD session of its own that loads only that corner's
libraries, since with several corners every model takes the slow corner's clock-to-output. The
constraints are the functional SDC of that corner without ``set_driving_cell``, which
``write_timing_model`` would count into every arc through the clock port, and the parasitics
are the corner's SPEF. The models have setup and hold arcs on the packet inputs and
``scan_in``, clock-to-output arcs on every output, a recovery arc from ``rst_n`` to each
functional clock, and the clock-tree latency of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (pclk 1.755 and 2.176 ns at the slow corner, 0.723 and 0.888 ns at
the fast one).

Read-back
---------

Every view is read once by the tool that will consume it. The GDS is read by KLayout, the
abstract by OpenROAD over the technology LEF and by ``scripts/views_lef_check.py`` against the
DEF and the drawn GDS, the DEF and the supply netlist by OpenROAD over the kit's LEFs, the
models by OpenSTA as the only instance of a top level, and the plain netlist with each SPEF and
SDC by OpenSTA. Any warning while reading fails the target. From ``build/views/readback.txt``::

    READBACK lef PASS: OpenROAD read difrx as a BLOCK of 3204.48 x 1602.72 um with 160 pins
    READBACK def PASS: OpenROAD read 206073 instances, 42385 nets and 160 ports on a 3204.48 x 1602.72 um die, as in the final database
    READBACK netlist_pwr PASS: OpenROAD linked 206073 instances with every supply pin on VDD or VSS
    READBACK gds PASS: KLayout read top cell difrx with 243 cells, extent (0,0;3204.48,1602.72) um
    LEF CHECK PASS: difrx, 158 signal pins, 10334 obstructions
    READBACK lib slow PASS: OpenSTA read difrx_slow with 160 pins and timed it as the instance of a top level
    READBACK lib fast PASS: OpenSTA read difrx_fast with 160 pins and timed it as the instance of a top level
    READBACK timing func slow PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 307 port slacks within 0.04 ps of the project SDC's
    READBACK timing func fast PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 307 port slacks within 0.05 ps of the project SDC's
    READBACK timing shift slow PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 306 port slacks within 0.03 ps of the project SDC's
    READBACK timing shift fast PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 306 port slacks within 0.04 ps of the project SDC's
    LEF CHECK FAIL on the damaged abstract (pin on TopMetal2, pin off the north edge, Metal1 obstruction gone), as it must

The abstract check compares every drawn shape of Metal1 to Metal5 and TopMetal1 in the GDS with
the abstract's pins and obstructions on the same layer, and finds no TopVia2 or TopMetal2 in
either. ``make views`` also runs it on a copy that ``tests/cases/bad_lef/damage.py`` damages
(``make views-lef-bad``), and it must fail there::

    FAIL  signal pins on Metal4: s_axis_tvalid on ['TopMetal2']
    FAIL  signal pins on the north edge: sa_valid at (1355.86, 1591.72, 1356.14, 1592.72)
    FAIL  nothing on TopVia2 or TopMetal2: ['TopMetal2']
    FAIL  Metal1 covered by the abstract: 77029 pieces uncovered, within (866.4,895.64;1572.48,1587.82)
    FAIL  Metal4 covered by the abstract: 2 pieces uncovered, within (707.86,1601.88;1356.14,1602.72)

The other read-backs were each seen to fail once by hand, on damaged copies of the views of run
``clean2``: the abstract without the ``sa_valid`` pin (159 pins), the DEF with a die 0.96 um wider,
the supply netlist with one buffer's VDD on VSS, the fast functional SDC with a 5.0 ns
``s_axis_tready`` budget (slacks 0.1 ns apart), the netlist timed without its SPEF (39,182 loaded
drivers without parasitics), and a fast model whose clock-to-output lay above the slow one's.

Models against flat timing
--------------------------

Each figure is measured from the clock edge at the block's clock port, as
``write_timing_model`` counts it. Setup is the data arrival from the port less the clock's
arrival at the capturing register, plus the setup time. Hold is the clock's arrival less the
early data arrival, plus the hold time. Clock-to-output is the arrival at the port with the
SDC's 10 fF load. Budgets are zero, and neither uncertainty nor a driving cell is set. The model
column times the Liberty model as the only instance of a top level, and the flat columns time
the routed database with the same SPEF, without derates and with the SDC's 5% derates. Rows
without any arc (``scan_en`` and ``scan_mode``, held by case analysis) are left out.

Slow corner (ns):

================================  ======================  =======  =======  ============  =============
Ports                             Figure                  Model    Flat     Flat, 5% OCV  Model - flat
================================  ======================  =======  =======  ============  =============
s_axis_tdata, tvalid, tlast       setup                   0.587    0.587    0.812         +0.000
s_axis_tdata, tvalid, tlast       hold                    1.371    1.371    1.506         +0.000
s_axis_tready                     clock to output, max    3.236    3.234    3.396         +0.002
s_axis_tready                     clock to output, min    3.107    3.105    2.949         +0.002
sa_data, sa_valid, sa_stream      clock to output, max    3.570    3.568    3.746         +0.002
sa_data, sa_valid, sa_stream      clock to output, min    2.463    2.460    2.337         +0.003
sb_data, sb_valid, sb_stream      clock to output, max    3.304    3.302    3.467         +0.002
sb_data, sb_valid, sb_stream      clock to output, min    2.288    2.286    2.172         +0.002
scan_in                           setup                   -0.614   -0.614   -0.494        +0.000
scan_in                           hold                    1.489    1.489    1.610         +0.000
scan_out                          clock to output, max    4.322    4.320    4.536         +0.002
scan_out                          clock to output, min    2.609    2.606    2.476         +0.003
rst_n                             setup                   -0.533   -0.533   -0.402        +0.000
rst_n                             hold                    no arc   no arc   no arc
================================  ======================  =======  =======  ============  =============

Fast corner (ns):

================================  ======================  =======  =======  ============  =============
Ports                             Figure                  Model    Flat     Flat, 5% OCV  Model - flat
================================  ======================  =======  =======  ============  =============
s_axis_tdata, tvalid, tlast       setup                   0.153    0.153    0.240         +0.000
s_axis_tdata, tvalid, tlast       hold                    0.582    0.582    0.636         +0.000
s_axis_tready                     clock to output, max    1.254    1.254    1.316         +0.000
s_axis_tready                     clock to output, min    1.211    1.210    1.149         +0.001
sa_data, sa_valid, sa_stream      clock to output, max    1.356    1.356    1.424         +0.000
sa_data, sa_valid, sa_stream      clock to output, min    0.996    0.995    0.945         +0.001
sb_data, sb_valid, sb_stream      clock to output, max    1.236    1.235    1.297         +0.001
sb_data, sb_valid, sb_stream      clock to output, min    0.924    0.923    0.877         +0.001
scan_in                           setup                   -0.262   -0.262   -0.212        +0.000
scan_in                           hold                    0.625    0.625    0.675         +0.000
scan_out                          clock to output, max    1.685    1.684    1.769         +0.001
scan_out                          clock to output, min    1.028    1.027    0.976         +0.001
rst_n                             setup                   -0.280   -0.280   -0.229        +0.000
rst_n                             hold                    no arc   no arc   no arc
================================  ======================  =======  =======  ============  =============

Without derates the models agree with the flat timing to 3 ps. The small excess on the outputs
comes from the model's clock-to-output table, which is interpolated over the output buffer's
load axis.

What the models leave out
-------------------------

- Paths from register to register inside the block. The top sees only the port arcs, and the
  block's own sign-off covers the rest.
- On-chip variation. ``write_timing_model`` sets the SDC's derates aside, so the models hold
  the bare figures. The 5% derates raise the slow setup requirement of the packet inputs from
  0.587 to 0.812 ns and lower the earliest ``s_axis_tready`` output from 3.105 to 2.949 ns.
- Clock uncertainty, which the top must set for its own clocks.
- The early clock-to-output. The model keeps the late arrival of each edge only, so a hold
  check at the top sees 3.107 ns on ``s_axis_tready`` at the slow corner where the flat timing
  with derates gives 2.949 ns. Hold at the top is optimistic by up to 0.16 ns (``s_axis_tready``,
  slow) unless it derates the model's arcs.
- The clock tree as a path. Its latency is folded into every arc, so setup and hold are taken
  against the edge at the block's clock port, and clock-to-output starts there. The
  ``clock_tree_path`` arcs are not added to any check (the top's report shows a clock network
  delay of 0 at the block's pin), so the top must not add a latency of its own for the block's
  clock pins. A bound with ``-ignore_clock_latency``, like the block's own 9.0 ns bound on
  ``rst_n``, cannot take the latency back out. The recovery arc from ``rst_n`` already has the
  capture latency subtracted (-0.533 ns at the slow corner), while the flat bound ignores it.
- The shift mode. The models are of the functional mode, so ``scan_clk`` has no arcs, and
  ``scan_en`` and ``scan_mode`` have none because case analysis holds them. ``rst_n`` has no
  hold arc because the SDC has no hold relation for it.
- The outside driver. The model's input pins carry the extracted port capacitance, and the top
  times its own drivers into them.

Not checked
-----------

The effect of a driving cell on the clock port was not measured here. A top-level bound on
``rst_n`` with ``-ignore_clock_latency`` was not timed through the model, so its optimism is
argued from the arc and not measured. The GDS read-back checks the top cell and its extent
only, since DRC and LVS of the same GDS are sign-off's. The read-backs other than the abstract
check have no damaged twin in ``make views``, and their failures above were seen by hand.
