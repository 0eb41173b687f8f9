Hand-off views of the block
===========================

The die takes ``difrx`` as a hardened block, so it needs the block's layout, abstract, timing
models, netlists, parasitics and constraints. ``make views`` writes all of them into
``build/views/`` from the final database ``FINAL_ODB`` and the GDS beside it. ``FINAL_ODB`` is
the head's layout, ``build/flow/final/difrx.odb``, unless it is given. An older release, built
by ``make release-X`` in its own folder, gives its views with that folder's database, for
instance ``FINAL_ODB=build/releases/1.3/src/build/eco3/final/difrx.odb`` for release 1.3. It
takes the database by path and never runs a stage of the flow, and each OpenROAD or OpenSTA
session in it runs at two threads. The views are rebuilt, never committed.

Release 2.0
-----------

Run ``views20`` is ``make views`` on release 2.0's final database, that of run ``r20-layout4``
(built at commit eac7574, the run record Flow runs of release 2.0). At commit eac7574 it stopped
at the model table, which failed two figures of ``shift`` at the slow corner::

    FAIL  shift slow sa_data, sa_valid, sa_stream clock to output, early: model 2.305 differs from flat with OCV 2.300 by more than 0.005 ns
    FAIL  shift slow sb_data, sb_valid, sb_stream clock to output, early: model 2.220 differs from flat with OCV 2.215 by more than 0.005 ns

The bare model holds the late clock-to-output, but ``flow/views_derate.py`` anchored each early
table on the early bare figure, which lies up to 5.8 ps below the late one in this layout
(``sa_data[12]``, falling, at the slow corner). Commit 5695a0c anchors both sides on the late
bare figure. ``make views`` was then run again with that script. It rebuilt the Liberty models
from the same bare models and ran the read-backs that the first pass had not reached.

Every read-back passed: OpenROAD read the LEF (160 pins), the DEF and the netlist with supplies
(207,708 instances against release 1.3's 205,851), KLayout the GDS (245 cells), and OpenSTA the
eight Liberty models and the netlist, SPEF and SDC of each mode and corner, with every port slack
within 0.04 ps of the project SDC's. The LEF check passed with 11,580 obstructions. It failed the
damaged abstract, and the model table failed the models without derates on 50 rows, as they
must. Every figure of the model table lies within 1 ps of flat timing with the 5% derates, the
largest difference being -0.001 ns in each mode, corner and side.

Release 2.0 is a new layout, so every figure moved. Model figures in ns, ``func`` at the slow
corner:

=====================  ======================  ===========  ===========
Ports                  Figure                  Release 1.3  Release 2.0
=====================  ======================  ===========  ===========
``s_axis_tdata`` ...   setup                   0.814        1.233
``s_axis_tready``      clock to output, late   3.399        3.355
``sa_*``               clock to output, late   3.583        3.992
``sa_*``               clock to output, early  2.336        2.237
``sb_*``               clock to output, late   3.062        3.107
``sb_*``               clock to output, early  2.168        2.129
=====================  ======================  ===========  ===========

We traced release 2.0's side of each figure with ``report_checks`` on the views' netlist, slow
SPEF and model SDC. The clock trees are shorter, with the mean late arrival of ``pclk`` at
1.980 ns and of ``sclk_a`` at 1.891 ns against 2.206 and 1.998 ns in release 1.3's hand-off
clock report. The packet inputs' setup rose by 419 ps. Its worst arc is now ``s_axis_tlast``
into ``u_writer.state[1]``, through the hold delay cell, the input buffer and five gates, with
data at D at 2.676 ns and the clock at that register at 1.798 ns. The late ``sa_*`` figure rose
by 409 ps and belongs to ``sa_stream``. Its register is clocked at 1.797 ns, but its ``Q`` also
feeds the port's logic, and two ``sg13g2_buf_1`` that each drive about 0.1 pF stand between it
and the port buffer, so the path from ``Q`` to the pin takes 2.195 ns. From release 1.1 on,
``sa_stream`` had been driven from its register straight to the port buffer (Release 1.1 below). ``sb_stream`` has a buffer chain
too (an ``sg13g2_buf_1`` and an ``sg13g2_buf_8``), and its late figure rose by 45 ps. The early
figures and ``s_axis_tready`` fell by 39 to 99 ps, in step with the shorter trees (for instance
``sa_data_reg[2]`` clocked at 1.755 ns early). Release 1.3's paths were not traced again, so how
the rise of the packet inputs' setup splits between the earlier clock and the logic in front of
the register was not measured. Every figure stays inside its budget, and the worst port slack
with the project SDC is 1.760 ns of setup on ``s_axis_tlast`` at the slow corner.

Release 1.3
-----------

Run ``views13`` is ``make views`` at commit 55dabf4 on release 1.3's final database, that of the
spare-cell ECO in run ``eco3-dev`` (the run record Spare cells of release 1.3). Every read-back
passed: OpenROAD read the LEF (160 pins), the DEF and the netlist with supplies (205,851
instances, fewer than release 1.2's because the spares replaced fillers), KLayout the GDS, and
OpenSTA the eight Liberty models and the netlist, SPEF and SDC of each mode and corner, with every
port slack within 0.05 ps of the project SDC's. The LEF check failed the damaged abstract and the
model table failed the models without derates, as they must. Every figure of the model table lies
within 1 ps of flat timing with the 5% derates. Against release 1.2, ``sb_*``'s late
clock-to-output fell from 3.435 to 3.062 ns, since the reused gate's input left ``sb_stream``'s
``Q`` net, and ``sa_*``'s rose by 10 ps. Each ``sa_*`` pin lost 6 to 10 ps of slack alike, so the
change is in the clock: detailed routing moved the wires of 45 clock nets while it cleared its
markers around the new pins, ``sclk_a``'s root trunk among them, and ``sclk_a``'s latest sink now
arrives 7 ps later (hand-off clock report). ``sa_stream`` keeps 7.698 ns of setup slack against
its 6.5 ns budget, and the clock wires were not held. Model figures in ns, ``func`` at the slow corner:

=====================  ======================  ===========  ===========
Ports                  Figure                  Release 1.2  Release 1.3
=====================  ======================  ===========  ===========
``s_axis_tdata`` ...   setup                   0.818        0.814
``s_axis_tready``      clock to output, late   3.396        3.399
``sa_*``               clock to output, late   3.573        3.583
``sa_*``               clock to output, early  2.336        2.336
``sb_*``               clock to output, late   3.435        3.062
``sb_*``               clock to output, early  2.167        2.168
=====================  ======================  ===========  ===========

Release 1.2
-----------

Run ``views12`` is ``make views`` at commit 327cfa7 on release 1.2's final database, that of the ECO
in run ``eco2-dev`` (the run record Functional ECO of release 1.2). Every read-back passed:
OpenROAD read the LEF (160 pins), the DEF and the netlist with supplies (206,110 instances),
KLayout the GDS, and OpenSTA the eight Liberty models and the netlist, SPEF and SDC of each mode
and corner, with every port slack within 0.05 ps of the project SDC's. The LEF check failed the
damaged abstract and the model table failed the models without derates, as they must.

Every figure of the model table lies within 1 ps of flat timing with the 5% derates, as for release
1.1. Most port figures moved by a few picoseconds. ``sb_stream``'s late clock-to-output rose by
99 ps, to 3.435 ns: its output net, which the ECO left as it was, reads 0.182 pF in the slow
extraction against 0.165 pF in release 1.1, so the rise comes from coupling to wires routed again
near it, which was not traced further. It stays within the port's 6.5 ns budget. Model figures in
ns, ``func`` at the slow corner:

=====================  ======================  ===========  ===========
Ports                  Figure                  Release 1.1  Release 1.2
=====================  ======================  ===========  ===========
``s_axis_tdata`` ...   setup                   0.816        0.818
``s_axis_tready``      clock to output, late   3.396        3.396
``sa_*``               clock to output, late   3.590        3.573
``sa_*``               clock to output, early  2.343        2.336
``sb_*``               clock to output, late   3.336        3.435
``sb_*``               clock to output, early  2.166        2.167
=====================  ======================  ===========  ===========

Release 1.1
-----------

Run ``views-eco1`` is ``make -j2 views`` at commit 9e9ca53 on release 1.1's final database, that of
the ECO in run ``eco1-dev``, whose DEF equals that of run ``clean4`` byte for byte (the run record
Functional ECO of release 1.1). It took 7.5 minutes beside two sign-off runs. Every read-back
passed: OpenROAD read the LEF (160 pins), the DEF and the netlist with supplies (206,087
instances), KLayout the GDS, and OpenSTA the eight Liberty models and the netlist, SPEF and SDC of
each mode and corner. The LEF check failed the damaged abstract and the model table failed the
models without derates, as they must.

Every one of the 50 figures of the model table, both modes at both corners, early and late, lies
within 1 ps of flat timing with the 5% derates (38 equal at 1 ps resolution, 12 at -0.001 ns);
``rst_n`` has no hold arc, as in release 1.0. The sample ports' models moved most, since the ECO
drives ``sa_stream`` and ``sb_stream`` from their output registers straight to the port buffers.
Model figures in ns, ``func`` at the slow corner:

=====================  ======================  ===========  ===========
Ports                  Figure                  Release 1.0  Release 1.1
=====================  ======================  ===========  ===========
``s_axis_tdata`` ...   setup                   0.812        0.816
``s_axis_tready``      clock to output, late   3.398        3.396
``sa_*``               clock to output, late   3.748        3.590
``sa_*``               clock to output, early  2.340        2.343
``sb_*``               clock to output, late   3.469        3.336
``sb_*``               clock to output, early  2.174        2.166
=====================  ======================  ===========  ===========

Release 1.0
-----------

All figures below come from run ``views11``: one ``make -j2 views`` at commit b2b598d on the final
database of release 1.0, that of run ``clean3`` at commit 675fff3 (its
``build/flow/final/difrx.odb`` and ``difrx.gds``), read only. It took 339 s, with at most two
sessions of two threads at once, against about eight minutes for the earlier ``make views`` at
commit 0137d9b, which ran one session at a time and wrote half as many models. Two earlier
findings, the failed read-back of the first SDC and the read-backs failed by hand, come from a run
on the final database of sign-off run ``clean2`` at commit 93a220a, and name that run.

==============================  ===================================================  =========================
File                            Contents                                             Written by
==============================  ===================================================  =========================
``difrx.gds``                   layout with the cells' and SRAMs' own layouts        ``make gds``, copied
``difrx.lef``                   abstract of the 3204.48 x 1602.72 um block, 158      ``write_abstract_lef``
                                signal pins on Metal4 at the north edge, VDD and
                                VSS on the TopMetal1 straps, obstructions on
                                Metal1 to Metal5 and TopMetal1, nothing on
                                TopMetal2
``difrx_MODE_CORNER_SIDE.lib``  timing model of ``func`` and ``shift`` at each       ``write_timing_model``,
                                corner, ``early`` and ``late`` side of the 5%        then
                                on-chip variation (eight files)                      ``flow/views_derate.py``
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

Each mode and corner gets a session of its own that loads only that corner's libraries, since with
several corners every model takes the slow corner's clock-to-output. The constraints are the
stand-alone SDC of that mode and corner without ``set_driving_cell``, which ``write_timing_model``
would count into every arc through the clock port, without uncertainty and with zero budgets. The
parasitics are the corner's SPEF.

``write_timing_model`` cannot carry the on-chip variation by itself. It sets the SDC's derates aside
while it builds the model, together with the port delays and loads. A session on the same database
wrote the functional model of the slow corner twice, with the SDC's 0.95 and 1.05 derates and with
both set to 1.0, and the two came out the same byte for byte. For each output and clock it also
keeps the latest arrival only, so the early end of the clock-to-output range is lost, and a Liberty
arc holds one delay a transition in any case. So each mode and corner gets two libraries, made from
that bare model:

- The session times every arc of the model flat, on the same database, without the derates and
  with them: the setup and hold requirement of each input, transition and clock, counted as
  ``write_timing_model`` counts it, and the early and late arrival of each output, transition and
  clock at the port.
- ``flow/views_derate.py`` moves each setup and hold arc to its derated figure, the same in both
  libraries. Each clock-to-output arc takes the early arrival in the ``early`` library and the late
  one in the ``late`` library, and its table over the output load is scaled by that side's derate,
  as the output buffer's own delay would be. The clock tree arcs take 0.95 on
  ``min_clock_tree_path`` and 1.05 on ``max_clock_tree_path``, which is exact, since the derates
  scale every delay along the tree: pclk 1.667 and 2.285 ns at the slow corner, 0.687 and 0.933 ns
  at the fast one, and scan_clk 1.623 and 2.267 ns at the slow corner.
- The script fails, and writes nothing, if an arc of the model has no flat figure, if a bare check
  of the model is more than 0.5 ps from the bare flat figure of the same arc, or if flat timing has
  an arc that the model lacks. It was seen to fail by hand on three damaged copies of the arc
  figures of ``func`` at the slow corner: one arc removed (``no flat figure for the setup arc of
  s_axis_tdata[7] to pclk, fall``), one bare hold figure moved to 1.1 ns, and a clock-to-output arc
  from ``sclk_a`` to ``s_axis_tready`` added.

Every arc of all four models matched its bare flat figure, and flat timing had no arc that the
models lack: 299 setup and hold arcs and 154 clock-to-output arcs in each ``func`` model, 296 and
154 in each ``shift`` model. The functional models have setup and hold arcs on the packet inputs
and ``scan_in``, a recovery arc (as a setup arc) from ``rst_n`` to each functional clock and
clock-to-output arcs on every output. In the shift models every data input has setup and hold arcs
to ``scan_clk`` and every output a clock-to-output arc from it.

The integrator reads one pair, for instance ``read_liberty -max difrx_func_slow_late.lib`` and
``read_liberty -min difrx_func_slow_early.lib``. OpenSTA times max paths and setup checks with the
``-max`` library and min paths and hold checks with the ``-min`` one, in either order of reading.
The read-back relies on it: the early clock-to-output of ``s_axis_tready`` came out at 2.951 ns
from the pair, where the late library read alone gives 3.26 ns, its late falling arc. We chose the
pair over one library with derated arcs because such a library can hold the derated setup and hold
but only one end of each clock-to-output range, and hold at the top needs the early end.

Two hazards showed up on the way:

- OpenSTA applies the top's own ``set_timing_derate`` to the model's clock-to-output arcs as to any
  cell, though not to its setup and hold arcs. With the die's 5% on the pair and nothing else,
  ``s_axis_tready`` read 2.804 and 3.568 ns at the slow corner instead of 2.951 and 3.398 ns. The
  read-back therefore sets the derates back to 1.0 on the block's instance, as the die must.
- ``write_timing_model`` builds its model without the output loads, and the reduced parasitics it
  leaves behind make the outputs read up to 3 ps early once the loads are back. The earlier flat
  figures were taken in that state, and the up to 3 ps by which the models exceeded them came from
  it, not from the model's load table. The session now reads the SPEF again after writing the
  model, and ``s_axis_tready``, slow, reads 3.237 ns bare where the earlier record had 3.234 ns.

Read-back
---------

Every view is read once by the tool that will consume it. The GDS is read by KLayout, the
abstract by OpenROAD over the technology LEF and by ``scripts/views_lef_check.py`` against the
DEF and the drawn GDS, the DEF and the supply netlist by OpenROAD over the kit's LEFs, each mode
and corner's pair of models by OpenSTA as the only instance of a top level, and the plain netlist
with each SPEF and SDC by OpenSTA. Any warning while reading fails the target. From
``build/views/readback.txt``::

    READBACK lef PASS: OpenROAD read difrx as a BLOCK of 3204.48 x 1602.72 um with 160 pins
    READBACK def PASS: OpenROAD read 206073 instances, 42385 nets and 160 ports on a 3204.48 x 1602.72 um die, as in the final database
    READBACK netlist_pwr PASS: OpenROAD linked 206073 instances with every supply pin on VDD or VSS
    READBACK gds PASS: KLayout read top cell difrx with 243 cells, extent (0,0;3204.48,1602.72) um
    LEF CHECK PASS: difrx, 158 signal pins, 10334 obstructions
    READBACK lib func slow PASS: OpenSTA read difrx_func_slow_early and _late with 160 pins each and timed them as the instance of a top level
    READBACK lib func fast PASS: OpenSTA read difrx_func_fast_early and _late with 160 pins each and timed them as the instance of a top level
    READBACK lib shift slow PASS: OpenSTA read difrx_shift_slow_early and _late with 160 pins each and timed them as the instance of a top level
    READBACK lib shift fast PASS: OpenSTA read difrx_shift_fast_early and _late with 160 pins each and timed them as the instance of a top level
    READBACK timing func slow PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 307 port slacks within 0.04 ps of the project SDC's
    READBACK timing func fast PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 307 port slacks within 0.05 ps of the project SDC's
    READBACK timing shift slow PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 306 port slacks within 0.03 ps of the project SDC's
    READBACK timing shift fast PASS: OpenSTA linked 206073 instances, SPEF on every loaded net, 306 port slacks within 0.04 ps of the project SDC's
    LEF CHECK FAIL on the damaged abstract (pin on TopMetal2, pin off the north edge, Metal1 obstruction gone), as it must
    MODEL TABLE FAIL on models without derates, as it must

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
column times the pair of models as the only instance of a top level with propagated clocks and
the SDC's derates, the block's instance taken out of them. Setup and the late clock-to-output come
from the ``late`` library, hold and the early clock-to-output from the ``early`` one. The flat
columns time the routed database with the same SPEF, without derates and with the SDC's 5%
derates. Rows without any arc (``scan_en`` and ``scan_mode``, held by case analysis) are left out.
``scripts/views_table.py`` fails if a model figure is more than 5 ps from flat timing with the
derates, or has an arc where flat timing has none or the reverse. ``make views`` also hands it the
bare flat figures in place of the models, as models without derates would read, and it must fail
there (``make views-table-bad``): it did, on 50 rows.

The slow corner of each mode, from ``build/views/difrx_model_vs_flat.rst`` (ns):

``func``, slow corner:

============================  ======================  =======  =======  =======  ============  ============
Ports                         Figure                  Library  Model    Flat     Flat, 5% OCV  Model - OCV
============================  ======================  =======  =======  =======  ============  ============
s_axis_tdata, tvalid, tlast   setup                   late     0.812    0.587    0.812         +0.000
s_axis_tdata, tvalid, tlast   hold                    early    1.506    1.371    1.506         +0.000
s_axis_tready                 clock to output, late   late     3.398    3.237    3.399         -0.001
s_axis_tready                 clock to output, early  early    2.951    3.107    2.952         -0.001
sa_data, sa_valid, sa_stream  clock to output, late   late     3.748    3.571    3.749         -0.001
sa_data, sa_valid, sa_stream  clock to output, early  early    2.340    2.463    2.340         +0.000
sb_data, sb_valid, sb_stream  clock to output, late   late     3.469    3.305    3.470         -0.001
sb_data, sb_valid, sb_stream  clock to output, early  early    2.174    2.288    2.174         +0.000
scan_in                       setup                   late     -0.494   -0.614   -0.494        +0.000
scan_in                       hold                    early    1.610    1.489    1.610         +0.000
scan_out                      clock to output, late   late     4.539    4.323    4.539         +0.000
scan_out                      clock to output, early  early    2.478    2.609    2.478         +0.000
rst_n                         setup                   late     -0.402   -0.533   -0.402        +0.000
rst_n                         hold                    early    no arc   no arc   no arc
============================  ======================  =======  =======  =======  ============  ============

``shift``, slow corner:

============================  ======================  =======  =======  =======  ============  ============
Ports                         Figure                  Library  Model    Flat     Flat, 5% OCV  Model - OCV
============================  ======================  =======  =======  =======  ============  ============
s_axis_tdata, tvalid, tlast   setup                   late     0.856    0.634    0.856         +0.000
s_axis_tdata, tvalid, tlast   hold                    early    1.457    1.325    1.457         +0.000
s_axis_tready                 clock to output, late   late     3.349    3.190    3.350         -0.001
s_axis_tready                 clock to output, early  early    2.907    3.061    2.908         -0.001
sa_data, sa_valid, sa_stream  clock to output, late   late     3.868    3.684    3.869         -0.001
sa_data, sa_valid, sa_stream  clock to output, early  early    2.448    2.577    2.448         +0.000
sb_data, sb_valid, sb_stream  clock to output, late   late     3.612    3.440    3.613         -0.001
sb_data, sb_valid, sb_stream  clock to output, early  early    2.303    2.424    2.303         +0.000
scan_in                       setup                   late     -0.623   -0.750   -0.623        +0.000
scan_in                       hold                    early    1.562    1.443    1.562         +0.000
scan_out                      clock to output, late   late     4.490    4.277    4.490         +0.000
scan_out                      clock to output, early  early    2.607    2.745    2.607         +0.000
rst_n                         setup                   late     no arc   no arc   no arc
rst_n                         hold                    early    no arc   no arc   no arc
============================  ======================  =======  =======  =======  ============  ============

The fast corner's tables are in the same file. The largest difference of each mode, corner and
side, over both corners' tables:

======  ======  =====  ===========  ==================================================
Mode    Corner  Side   Model - OCV  Ports, figure
======  ======  =====  ===========  ==================================================
func    slow    early  -0.001       s_axis_tready, clock to output, early
func    slow    late   -0.001       sb_data, sb_valid, sb_stream, clock to output, late
func    fast    early  -0.001       s_axis_tready, clock to output, early
func    fast    late   -0.001       scan_out, clock to output, late
shift   slow    early  -0.001       s_axis_tready, clock to output, early
shift   slow    late   -0.001       sa_data, sa_valid, sa_stream, clock to output, late
shift   fast    early  +0.000       scan_out, clock to output, early
shift   fast    late   -0.001       s_axis_tready, clock to output, late
======  ======  =====  ===========  ==================================================

The models agree with flat timing with the 5% derates within 1 ps on every row of both modes and
corners. Where the table shows -0.001, the model's clock-to-output lies under 1 ps below flat
timing (3.398 against 3.399 ns on ``s_axis_tready``, slow), from the interpolation of its load
table. The derates raise the slow functional setup requirement of the packet inputs from 0.587
to 0.812 ns and lower the earliest ``s_axis_tready`` output from 3.107 to 2.951 ns, and the models
now carry both.

What the models leave out
-------------------------

- Paths from register to register inside the block. The top sees only the port arcs, and the
  block's own sign-off covers the rest.
- Clock uncertainty, which the top must set for its own clocks.
- The clock tree as a path. Its latency is folded into every arc, so with propagated clocks at the
  top, setup and hold are taken against the edge at the block's clock port and clock-to-output
  starts there, and the top must not add a latency of its own for the block's clock pins. With
  ideal clocks, OpenSTA refers the block's arcs to its registers instead: it takes the
  ``min_clock_tree_path`` off setup and the early clock-to-output, and the ``max_clock_tree_path``
  off hold and the late clock-to-output. With the ``func`` slow pair, the hold requirement of
  ``s_axis_tlast`` read -1.05 ns ideal against 1.23 ns propagated, and the late clock-to-output of
  ``s_axis_tready`` 1.11 ns against 3.40 ns. A bound with ``-ignore_clock_latency``, like the
  block's own 9.0 ns bound on ``rst_n``, cannot take the latency back out. The recovery arc from
  ``rst_n`` already has the capture latency subtracted (-0.402 ns at the slow corner with the
  derates), while the flat bound ignores it.
- In the shift models, ``scan_en`` and ``scan_mode`` have no arcs because case analysis holds
  them, ``rst_n`` none because ``scan_mode`` holds the resets, and ``pclk``, ``sclk_a`` and
  ``sclk_b`` none because the clock muxes pass ``scan_clk``. In the functional models ``scan_clk``
  has no arcs, and ``rst_n`` has no hold arc because the SDC has no hold relation for it. Capture
  with ``scan_mode`` = 1 and ``scan_en`` = 0 has no SDC and no model.
- The outside driver. The model's input pins carry the extracted port capacitance, and the top
  times its own drivers into them.

Not checked
-----------

The effect of a driving cell on the clock port was not measured here. A top-level bound on
``rst_n`` with ``-ignore_clock_latency`` was not timed through the model, so its optimism is
argued from the arc and not measured. The clock-to-output tables were compared with flat timing at
the SDC's 10 fF load only, so their scaled slope over other loads is argued from the derate and
not measured. The models were read by OpenSTA only. The GDS read-back checks the top cell and its
extent only, since DRC and LVS of the same GDS are sign-off's. The read-backs other than the
abstract check and the model table have no damaged twin in ``make views``, and their failures above
were seen by hand.
