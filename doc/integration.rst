DIFRX integration notes
=======================

DIFRX goes on the die as a hard block of 3,204.48 x 1,602.72 um, with all its signal pins on the
north edge and its supply on TopMetal1 straps. Release 2.0 is a new implementation and a new
layout of the block, with the pins, pin order and outline of release 1.3. Its layout is run
``r20-layout4``, and the figures here come from that run's final database unless stated. What the pins do is in DIFRX
interface, and how the block is laid out in DIFRX physical design.

.. contents::
   :local:
   :depth: 1

Views
-----

``make views`` builds the views into ``build/views/``.

============  ===================================================  ===================================
View          Contents                                             Use on the die
============  ===================================================  ===================================
GDS           the block with the kit's standard-cell and SRAM      merged into the die's GDS at
              layouts merged in, no metal fill                     stream-out
LEF           abstract with the outline, the signal pins on the    placement and routing
              north edge, VDD and VSS pins on the TopMetal1
              straps, nothing on TopMetal2
Liberty       the block as one cell in ``func`` and ``shift``, at  the die's timing with the block as
              the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)    a cell
              corners, an early and a late library each, with
              the 5% on-chip variation in the arcs
Verilog       gate netlist, plain and with supply pins             simulation and flat timing (plain),
                                                                   LVS and supply checks (with pins)
SPEF          slow and fast, extracted at the sign-off wire        flat timing with the netlist
              factors (1.12 and 0.88 times the nominal
              capacitance)
SDC           ``func`` and ``shift`` at each corner, stand-alone,  flat timing, and the reference for
              with the clock arrival that the port budgets count   the port budgets below
              from written in
DEF           placed and routed block                              pin and strap positions for the
                                                                   die's floorplan
============  ===================================================  ===================================

Each corner's models are written in a session of its own that loads only that corner's libraries,
so that no figure of the other corner enters them. The SDC files stand alone. The project's
constraints source the sign-off tool's SDC procedures (``at_mean_arrival``), which find the
reference arrival of each port budget when the file is read. The written files carry that arrival
as a number instead, one file for each mode and corner, since the arrival differs by more than a
nanosecond between the corners.

For timing, the die can read the Liberty models and treat the block as one cell, or read the netlist
with the SPEF and the SDC of the mode and corner and time it flat. No view was compared with the layout by
sign-off (see Not checked at this level).

Reading the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode and corner has a pair of models, ``difrx_MODE_CORNER_early.lib`` and
``difrx_MODE_CORNER_late.lib``. Read the pair of the mode and corner being timed, the late library
with ``-max`` and the early one with ``-min``, and take the block's instance out of the die's own
derates (here an instance ``u_difrx``)::

    read_liberty -max difrx_func_slow_late.lib
    read_liberty -min difrx_func_slow_early.lib
    set_timing_derate -early 1.0 [get_cells u_difrx]
    set_timing_derate -late 1.0 [get_cells u_difrx]

OpenSTA then takes setup checks and the late clock-to-output from the late library, and hold checks
and the early clock-to-output from the early one. Both libraries hold the same setup and hold arcs,
with the block's 5% on-chip variation in them, but a clock-to-output arc holds one delay, so each
library carries one end of the range. Read alone, the late library gives hold at the die the late
clock-to-output: 3.18 ns on ``s_axis_tready`` at the slow corner, where flat timing with the
derates gives 2.875 ns. The die's own ``set_timing_derate`` would apply to the clock-to-output arcs
a second time, and ``s_axis_tready`` would read 2.731 and 3.522 ns instead of 2.874 and 3.355 ns.

Time the block with propagated clocks. The arcs count from the block's clock pins and hold the
block's clock tree, so the die adds no latency of its own for those pins. With ideal clocks,
OpenSTA refers the arcs to the block's registers instead, taking the model's clock tree delay off
each check and clock-to-output: the hold requirement of ``s_axis_tlast`` at the slow corner reads
-1.01 ns where it is 1.03 ns with propagated clocks. Clock uncertainty is the die's to set. These
figures come from the models of run ``views20`` on the layout of run ``r20-layout4``, timed as
the read-back times them, and the models agree with flat timing with the derates within 1 ps in
both modes at both corners (the run record Hand-off views of the block, Release 2.0).

Outline and pins
----------------

===========================  =============================================================
Item                         Value
===========================  =============================================================
outline                      3,204.48 x 1,602.72 um, origin at the lower left corner
signal pins                  158, all on the north edge, Metal4, 0.28 x 1.0 um, centred
                             0.5 um inside the edge, 8.64 um apart within a group
groups, west to east         packet bus, port A, scan control, port B, scan data
supply pins                  VDD and VSS on the TopMetal1 straps (see Supply)
other edges                  no pins
===========================  =============================================================

The span and order of each group are in DIFRX physical design, Pins, and the abstract carries the
exact places. Within a group, buses run LSB first from the west. ``sclk_a`` and ``sclk_b`` sit in
the middle of their ports' groups, between bits 15 and 16 of the data. Sign-off's frozen check
found the ports, pin shapes, pin order and outline of run ``r20-layout4`` equal to those of
release 1.3's final database.

What the block occupies
-----------------------

=================  ============================================================================
Layer              Over the block
=================  ============================================================================
Metal1             cells and their rails everywhere, and the banks
Metal2 to Metal4   signal routing, and the banks, which obstruct Metal1 to Metal3 whole and
                   94% of Metal4
Metal5             signal routing over the logic, and over each bank its supply straps (2.2 um
                   wide, VDD and VSS alternating every 12.6 um)
TopMetal1          the supply straps, 2.2 um wide, VDD and VSS alternating every 37.8 um
TopMetal2          nothing
=================  ============================================================================

The die must not route on Metal1 to TopMetal1 inside the outline, over the banks included. The banks
carry almost no signal wire above them (about 1,400 um of Metal5 in the DEF of run
``r20-layout4``), but Metal5 there holds their supply straps and TopMetal1 the block's.
TopMetal2 is free over the whole block (sign-off of run ``r20-layout4`` counts signal wire on
Metal2 to Metal5 only), and the die's TopMetal2 grid is what feeds the block.

Supply
------

The supply pins are the block's TopMetal1 straps, 2.2 um wide, from y = 14.90 to 1,587.82 um. There
are 42 of each net. The first VSS strap is at x = 28.96 um (its centre) and the others follow every
75.6 um, and each VDD strap is 37.8 um east of a VSS strap. VDD has two short pieces more, at x =
2,352.14 um in the gap between streams 2 and 3, so its pin has 44 shapes and VSS 42. The die
connects with TopVia2 from TopMetal2 straps that cross them.

The block's limit is a static drop of 3% on each rail, counted from its TopMetal1 straps down to the
cells and banks. That is the block's share of the die's budget, and the block uses 0.18% of it on
VDD (2.10 mV) and 0.17% on VSS (2.03 mV), at 40.79 mW on the workload at the typical corner, 1.2 V
(sign-off of run ``r20-layout4``).
The analysis treats each strap as an ideal source along its whole length. The drop along the straps
and in the die's grid is the die's, and it depends on how often the die feeds them.

=====================================  ===========================================
Step                                   Value
=====================================  ===========================================
current per strap                      40.79 mW / 1.2 V / 42 = 0.81 mA
one strap, 0.021 ohm/sq, 1,573 um      15.0 ohm
fed at one end only                    6.1 mV at the far end, 0.51%
fed at both ends                       1.5 mV in the middle, 0.13%
fed every 100 um along its length      under 0.01 mV
=====================================  ===========================================

So the die's TopMetal2 straps of both nets should cross the block at close pitch from its south edge
to its north edge, and each crossing with a strap of the same net should carry vias.

Clocks
------

The die's clock tree should treat each clock pin of the block as a sink with the block's insertion
delay, so that the block's registers see the same edge as the die's. The figures are the late
arrival at the register and bank clock pins, from the block's clock pin, with the 5% derate and
extracted parasitics (``make clock-report`` on the final database of run ``r20-layout4``). The
derate puts them about 5% above the nominal tree.

=====  ============  ======  =====  ========  ======  ======  =====
Mode   Clock         Corner  Sinks  Earliest  Mean    Latest  Skew
=====  ============  ======  =====  ========  ======  ======  =====
func   ``pclk``      slow    2,139  1.608     1.980   2.027   0.418
func   ``sclk_a``    slow    1,122  1.686     1.891   2.010   0.324
func   ``sclk_b``    slow    1,122  1.592     1.798   1.933   0.341
func   ``pclk``      fast    2,139  0.773     0.924   0.991   0.217
func   ``sclk_a``    fast    1,122  0.756     0.847   0.945   0.188
func   ``sclk_b``    fast    1,122  0.707     0.795   0.863   0.157
shift  ``scan_clk``  slow    4,383  1.563     1.925   2.070   0.506
shift  ``scan_clk``  fast    4,383  0.740     0.884   0.992   0.252
=====  ============  ======  =====  ========  ======  ======  =====

Times are in ns. In ``shift``, ``scan_clk`` reaches all registers and banks through the three clock
muxes, so it is one domain of 4,383 sinks. In ``func`` its path ends at the unselected mux inputs.
The 318 spare flip-flops are on no tree, since their clock pins are tied.

Port budgets
------------

===============================================  ============  =========  =========
Ports                                            Clock         Max (ns)   Min (ns)
===============================================  ============  =========  =========
``s_axis_tdata``, ``s_axis_tvalid``,             ``pclk``      4.4 in     0
``s_axis_tlast``
``s_axis_tready``                                ``pclk``      4.9 out    0
``sa_data``, ``sa_valid``, ``sa_stream``         ``sclk_a``    6.5 out    0
``sb_data``, ``sb_valid``, ``sb_stream``         ``sclk_b``    6.5 out    0
``scan_in``, ``scan_out`` 0 to 3 (func)          ``pclk``      2.0        0
``scan_in``, ``scan_out`` 4 and 5 (func)         ``sclk_a``    2.0        0
``scan_in``, ``scan_out`` 6 and 7 (func)         ``sclk_b``    2.0        0
every port (shift)                               ``scan_clk``  10.0       0
===============================================  ============  =========  =========

Each budget counts from the clock's mean arrival at the block's registers. The SDC refers each delay
to the clock pin of the register whose arrival is nearest the mean of all the clock's registers, at
each corner, taking each register midway between its early and late arrival and leaving the banks
and clock gates out. So an input budget of 4.4 ns is the time the die may take from that edge to the
pin, and the block keeps the rest of the 9.708 ns period, less 0.3 ns of uncertainty, from the pin
to its register. An output budget is the time the die keeps from the pin to the register that
captures it. A min delay of 0 ns means the die's inputs must not change before that edge, and the
block's outputs do not change before it.

The SDC drives each input from an ``sg13g2_buf_4`` and loads each output with 10 fF, which stands
for short wires to the neighbouring MAC and modem front ends. Longer wires on the die must be timed
with the die's loads, which the Liberty models allow. All budgets were met in run ``r20-layout4``
at both corners in both modes, with at least 1.760 ns of setup slack (``s_axis_tlast``, ``func``,
slow) and 0.106 ns of hold slack (``scan_in[7]``, ``func``, fast), from the views' read-back with
the project SDC. The scan budgets in ``func`` only keep those ports from being unconstrained,
because the ports carry nothing in that mode.

Scan settings
-------------

``scan_mode`` and ``scan_en`` are static in each mode, and the SDC holds them by case analysis.

=================  ============================  ==================================
Signal             ``func``                      ``shift``
=================  ============================  ==================================
``scan_mode``      0                             1
``scan_en``        0                             1
``scan_clk``       not used                      40 ns, into all three clock muxes
``scan_in[7:0]``   carry nothing, tie them       chain inputs
``scan_out[7:0]``  toggle with the chain tails   chain outputs
=================  ============================  ==================================

``scan_mode`` = 1 selects ``scan_clk`` at the clock muxes and holds all resets inactive. ``scan_en``
= 1 makes the scan flops load its scan input and opens all 18 clock gates (one for each Farrow
stage and 16 for the window stores). The muxes are plain ``sg13g2_mux2_2`` cells, so
``scan_mode`` should change only while the functional clocks are stopped or the block is in
reset, to avoid a short pulse on a clock. The chains are eight, four of ``pclk`` with 532 or 533
flops and two of each sample clock with 559, 4,367 flops in all, so a full shift is 559 cycles
(``make scan-sim`` on the final netlist of run ``r20-layout4``). The spare flip-flops are on no
chain. Only ``shift`` is signed off. Capture with ``scan_mode`` = 1 and ``scan_en`` = 0 is not
constrained.

Reset
-----

``rst_n`` is the block's only reset pin, active low and asynchronous. Its fall clears all registers
that have a reset, in all domains at once. ``s_axis_tready`` drops to 0, and the sample port outputs
go to 0. Its rise is synchronised in each domain by a two-flop reset synchroniser of that domain, so
each domain leaves reset at the second rising edge of its clock after ``rst_n`` rises. A port whose
sample clock is stopped stays in reset until the clock runs again.

``rst_n`` has no clocked budget at the pin. The SDC bounds its path to the synchronisers' clears to
9.0 ns, and run ``r20-layout4`` met that bound with at least 6.732 ns to spare (``sclk_b``, slow,
``make reset-report`` on the final database). Recovery and removal from the synchronisers were met
in all domains at both corners, worst recovery slack 4.372 ns (``pclk``, slow) and worst removal
slack 0.377 ns (``sclk_b``, fast). In ``shift``, ``scan_mode`` keeps the resets inactive. The
crossings between ``pclk`` and the sample clocks have a bound of their own inside the block,
8.0 ns, which the die does not see.

In run ``r20-layout4``, 192 ``pclk`` flops have no reset (their reset pins are tied high), and
the four-state check found all outputs known within 500 cycles of each domain after reset.

Changes in release 1.1
----------------------

Release 1.0 (commit d220b67) cleared a port's outputs with a stall reset whenever the packet
domain's request rose, so they could drop to 0 while the sample clock was stopped, or between
two edges of a clock that had just come back, and a modem front end that captures them on that
clock could see a change inside its setup and hold window. Release 1.1 gives the output
registers a reset of their own that only the chip reset clears. Every other reset reaches the
pins at the next edge of the port's clock. The change was made as an ECO on release 1.0's routed
layout: no cell of release 1.0 moved, the pins, their order and the outline are the same, 47
cells were added and 16 buffers removed, and the LEF, DEF, netlists, SPEF, Liberty and GDS of
release 1.1 replace those of 1.0. The port timing budgets are unchanged.

Changes in release 1.2
----------------------

In release 1.1 a stall reset that asserted a few hundred picoseconds before an edge of a sample
clock that had just returned could load ``valid`` = 1 with some ``data`` bits at 0, or a ``stream``
bit that disagreed with the sample. Release 1.2 takes the port reset into one register in front of
the pins (``h3_valid``), so the second edge after the reset shows either the next sample whole or
no sample. At the pins, the first edge after a port reset still shows the sample of the last
pipeline stage (release 1.1 showed zeros there), and ``stream`` toggles at every edge, in reset
too. The change was made as an ECO on release 1.1's routed layout with the pins, their order and
the outline unchanged, and it also puts release 1.1's six added flip-flops on the scan chains,
which stay eight chains of at most 533 flops. The LEF, DEF, netlists, SPEF, Liberty and GDS of
release 1.2 replace those of 1.1, and the port timing budgets are unchanged.

Changes in release 1.3
----------------------

Release 1.3 adds spare cells for later metal-only changes and changes nothing that the die sees
at the block's edge. Function, pins, their order, the outline, the supply pins and the port timing
budgets are those of release 1.2. Inside, 1,176 spare cells, 147 diodes and 441 tie cells stand
on sites where fillers stood, and one of release 1.1's gates that drove only a diode is tied off
as a spare. The LEF is unchanged, and the DEF, netlists, SPEF, Liberty and GDS of release 1.3
replace those of release 1.2. Power moves by the spares' leakage alone, since no spare toggles.

Changes in release 2.0
----------------------

Release 2.0 is a new implementation and a new layout of the block for the same place on the die.
Each output port keeps its streams' last four-sample windows in a window store and reads each bank
word once, where release 1.3 read each word four times. Power on the workload at the typical
corner falls from 58.36 mW (release 1.3, run ``clean9``) to 40.79 mW (sign-off of run
``r20-layout4``, which passed all 30 of its checks).

At the pins the function is release 1.2's, bit-exact and cycle-exact, except where release 2.0
mends rules that lost or replayed stream data (DIFRX specification, Release 2.0):

* A stream whose packets stop shows ``valid`` = 0 once its read position reaches the write count,
  and the position halts 2,048 samples further on until the stream is acquired again or its writes
  pass it. Release 1.3 could read old words again there.
* A late packet that runs on past the write count is held to the space limit of a packet in
  order, and its beats beyond that limit are skipped.
* Only an acquisition or a packet in order or with a gap sets the position that a restart
  re-centres on, and in a stall a packet more than 2,048 samples behind the write count is
  discarded as old, so no samples are replayed after a restart.
* A restart load carries the nominal ratio plus the integrator, without the proportional part.

So in those cases the outputs, and the first samples after a restart in particular, differ from
release 1.3's. The pins, their order and the outline are release 1.3's (sign-off's frozen check),
the supply pins have the same shapes (compared on both final databases), and the port timing
budgets are unchanged. Inside, the crossings between the clocks are bounded to 8.0 ns where
release 1.3 had 9.0 ns, the chains are up to 559 flops long (533 in release 1.3), and 159 spare
groups (1,272 spares, 159 diodes and 477 tie cells) stand where release 1.3 had 147. The block
has 207,708 instances against release 1.3's 205,851.

Every view of release 2.0 replaces release 1.3's, the LEF included, whose pins are the same but
whose obstructions are new. The port arcs moved with the new trees and netlist, so the die's
timing with the block must be run again. Model figures in ns, ``func`` at the slow corner (the run
record Hand-off views of the block, Release 1.3 and Release 2.0):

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

Sample clock stops
------------------

Either sample clock may stop low at any time and for any time. The packet domain and the other port
go on. What the die sees at the stopped port:

* A stop of fewer than 64 ``pclk`` cycles (0.62 us). The port's outputs hold their last values
  and the port resumes where it stopped.
* A longer stop. After 64 ``pclk`` cycles without a move of the port's sample count, a stall
  reset asserts the port's reset. The outputs keep the value of the last edge before the stop.
* The clock returns. Its first edge shows the sample that was in the last pipeline stage at the
  stop, and from the second edge ``sa_valid`` and ``sa_data`` (or the ``sb_`` outputs) are 0.
  ``sa_stream`` toggles at every edge. The port leaves reset two edges after the return or after
  the 12-cycle request falls, whichever is later. The packet domain then re-centres each acquired
  stream at its target fill behind the last packet in order, advanced at the nominal rate for the
  time since that packet, and valid samples start within 64 edges (26 at most in the bench's
  ``stopstart`` run).

The loop state of the stopped port's streams (integrator and ratio) is held through the stop,
apart from the update of a packet whose header was taken while the port still ran. The restart
load carries the ratio without its proportional part, that is the nominal ratio plus the
integrator.

Only the chip reset changes a port's outputs other than at an edge of the port's clock. A clock
that returns in the last three ``pclk`` cycles before the 64 are up can still be reset by the
stall while it runs. The second edge after that reset then shows the next sample whole or
``valid`` = 0, never a mixed word (DIFRX specification, Resets). The die should take the port outputs only
at sample clock edges and use ``valid``. Leave ``rst_n`` low while ``scan_mode`` falls after scan
test, so that the ports start from reset. A packet that
waits for space in a stopped port's buffer holds ``s_axis_tready`` low until that port stalls, 64
``pclk`` cycles after its clock stopped (DIFRX interface, Where requests meet). A clock that stops
high was neither specified nor simulated.

SRAM pins tied inside the block
-------------------------------

Each bank wrapper uses port A of its macro for writes and port B for reads, and ties the rest.

=====================================================  ==========  ==========================
Pins of each macro                                     Connection  Note
=====================================================  ==========  ==========================
``A_MEN``, ``A_WEN``                                   write       one net
                                                       enable
``B_MEN``, ``B_REN``                                   read        one net
                                                       enable
``A_REN``, ``B_WEN``                                   0
``A_BM[31:0]``                                         1           whole words written
``B_DIN[31:0]``, ``B_BM[31:0]``                        0
``A_DLY``, ``B_DLY``                                   1
``A_BIST_*``, ``B_BIST_*`` (clock, enables, address,   0           BIST off
data and mask)
``A_DOUT[31:0]``                                       open
=====================================================  ==========  ==========================

Each tied pin has a tie cell beside it, 224 ``sg13g2_tielo`` and 34 ``sg13g2_tiehi`` per bank, 2,064
in all (run ``r20-layout4``). With 195 ``sg13g2_tiehi`` on flop pins (the 192 resets tied high
and the inputs of three reset synchronisers) and the spare groups' 477, the block holds 2,736 tie
cells. The BIST ports of the macros cannot be reached from the die, and the scan chains cover the
flops only, so the SRAM arrays have no test access at this level.

Antennas at the pins
--------------------

Sign-off's antenna check of run ``r20-layout4`` found no net over the antenna rules. The flow
repairs antennas after global routing (90 violations, cleared with 92 jumpers and 13 diodes in run
``r20-layout4``) and again on the detailed wires in the ECO stage, which reroutes only the nets it
touched. In run ``r20-layout4`` 28 nets broke the rule after detailed routing, and two rounds of
diodes (43 and 1 diodes) cleared them. The shift ECO found nothing more. The block holds 216
``sg13g2_antennanp`` diodes, 57 of them from these repairs and 159 in the spare groups, and none of
them is on a port net.

That check counted only the block's wires. Behind each input pin is a gate:

==================================================  ===============================
Inputs                                              First gate
==================================================  ===============================
``pclk``, ``sclk_a``, ``sclk_b``, ``scan_clk``      ``sg13g2_buf_16``
``s_axis_tdata[63:0]``, ``s_axis_tlast``            ``sg13g2_dlygate4sd3_1`` (hold)
``s_axis_tvalid``, ``rst_n``, ``scan_mode``,        ``sg13g2_buf_4``
``scan_en``, ``scan_in[7:0]``
==================================================  ===============================

Each output is driven by an ``sg13g2_buf_4``. The die's wire into an input adds to the antenna ratio
of that gate, so the die's antenna check must count the die's wire together with the block's.

Fill and density
----------------

The block carries no metal fill. The fill is the die's, placed over the whole die with the block in
it, and the die must then meet the kit's density rules over the block, banks included. The rules
below are those of the kit's KLayout density deck (IHP SG13G2). The global rules take the whole chip
area, and the window rules each 800 x 800 um window, stepped by 400 um.

=====================  ===========================================  ===========  ===========
Layer                  Rules                                        Min          Max
=====================  ===========================================  ===========  ===========
Activ                  AFil.g, AFil.g1 (global)                     35%          55%
Activ                  AFil.g2, AFil.g3 (800 x 800 um window)       25%          65%
GatPoly                GFil.g (global)                              15%
Metal1                 M1.j, M1.k (global)                          35%          60%
Metal1                 M1Fil.h, M1Fil.k (window)                    25%          75%
Metal2 to Metal5       M2.j to M5.j, M2.k to M5.k (global)          35%          60%
Metal2 to Metal5       M2Fil.h to M5Fil.h, M2Fil.k to M5Fil.k       25%          75%
                       (window)
TopMetal1              TM1.c, TM1.d (global)                        25%          70%
TopMetal2              TM2.c, TM2.d (global)                        25%          70%
=====================  ===========================================  ===========  ===========

Both kinds of rule count a layer's drawing and its filler together. The banks take 41% of the
block's area. The kit's layout of a bank covers 39% of its area with Activ, 19% with GatPoly and 37%
to 48% with Metal1 to Metal4, and has nothing on Metal5, TopMetal1 or TopMetal2. Over the banks the
block adds Metal5 straps on 17.5% of the area and almost no Metal5 signal wire, so a window over the
bank rows falls short of the 25% of M5Fil.h unless the die fills Metal5 over or between the banks.
The block's TopMetal1 straps cover 5.7% of its area, and it has no TopMetal2.

The density deck was not run at this level, and sign-off's DRC of run ``r20-layout4`` notes that
density was not checked. The rules belong to the chip. The global figures are taken over the die, the
windows are stepped across it, and the fill that meets them is placed by the die. Run on the block
alone, without fill, the deck would fail TopMetal1 and TopMetal2 by design, and its verdict would
say nothing about the die.

Not checked at this level
-------------------------

* The kit's density rules (see Fill and density).
* The inside of the banks. Sign-off's DRC treats the kit's macro as a black box.
* The die's wires in the antenna check (see Antennas at the pins).
* Dynamic IR drop and electromigration. Only the static drop from ideal TopMetal1 straps was
  judged.
* Scan capture, and any test of the SRAM arrays.
* A sample clock that stops high.
* Gate-level simulation with delays. The gate-level runs use the netlists without delays (DIFRX
  verification, Known weaknesses), apart from the own checks that step stall resets and
  ``PORT_CTRL`` writes across a sample clock edge with SDF delays, which passed at both corners on
  run ``r20-layout4``.
* The views. Sign-off's rebuilt check compares committed views with the layout, and the
  configuration lists none, so the check did not apply to run ``r20-layout4``.
