DIFRX physical design
=====================

DIFRX is laid out as one flat block of 42,029 standard cells (fillers aside) and eight SRAM banks
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``). The banks stand in two mirrored rows along the south edge,
one column per stream, and the logic fills the band above them. All signal pins are on the north
edge. The supply reaches the block on upright TopMetal1 straps, and TopMetal2 is left to the die.
Figures below come from run ``clean3`` (commit 675fff3, built from an empty build folder) unless a
row or sentence names another run.

.. figure:: ../runs/difrx_final.png
   :width: 100%

   Routed layout of run ``clean3``. Eight banks in two rows along the south edge and the logic in
   the band above them. Clock buffers are red and hold cells orange. The row of small cells along
   the top of each lower bank is its tie cells in the mid channel.

.. contents::
   :local:
   :depth: 1

Outline
-------

The die is 3,204.48 x 1,602.72 um (5,135,884 um2), and the flow settings fix it (``DIE_WIDTH``,
``DIE_HEIGHT``). We sized it at RTL freeze from the synthesised netlist of commit 8b438d8, so that
cells and banks filled 53% of the core at the floorplan on a die twice as wide as it is high. The
2:1 shape fits the banks four across with room between them and leaves a band of about 700 um above
them for the logic.

=======================================  ===========================  ======================
Figure                                   At RTL freeze (8b438d8)      Run ``clean3``
=======================================  ===========================  ======================
cell area at the floorplan               531,227 um2                  550,977 um2
eight banks, 685.49 x 385.37 um each     2,113,338 um2                2,113,338 um2
core area at 53%                         4,989,745 um2
core margins, left and right             15.36 um (32 sites)          the same
core margins, top and bottom             15.12 um (4 rows)            the same
core                                     3,173.76 x 1,572.48 um       the same (4,990,674 um2)
die                                      3,204.48 x 1,602.72 um       the same
starting utilization                     52.99%                       53.39%
=======================================  ===========================  ======================

The core area is (531,227 + 2,113,338) / 0.53 = 4,989,745 um2. For a die of height ``h`` and width
``2h``, the core is ``(2h - 30.72) x (h - 30.24)``, which gives ``h`` = 1,602.33 um. The core edges
are then rounded to whole rows of 3.78 um and sites of 0.48 um, 416 rows (1,572.48 um) and 6,612
sites (3,173.76 um), so the die comes out 3,204.48 x 1,602.72 um with an aspect of 1.9994. The cell
area counts one tie cell per tie load, as the floorplan places them, and leaves out the buffers that
ABC inserted, which the floorplan removes. The run record Outline from the synthesised area lists
the same figures. Synthesis has since mapped the wide adders as Kogge-Stone trees, which added
19,750 um2 of cells at the floorplan (the run record pclk setup margin: Kogge-Stone adders, Global
route), so the netlist of run ``clean3`` starts at 53.39% on the same die.

The outline is now agreed with the die, and the block's limits hold its area to 5,136,000 um2 at
most. The floorplan stage takes ``DIE_WIDTH`` and ``DIE_HEIGHT`` as given, stops if the core is not
a whole number of rows and sites or the die is not 2:1, and prints the starting utilization of the
netlist it reads, with a warning when that is more than 1.0 point off 53%. ``make check-floorplan``
fails unless the die is that outline at the origin, the aspect is 2, and the starting utilization is
53% within ``UTILIZATION_TOLERANCE`` (1.0 point). One point is about 50,000 um2 of cells. The
netlist of run ``clean3`` leaves 0.61 points, about 30,000 um2, so a netlist that grows by more than
that needs a new outline agreed with the die.

Run ``clean3`` started at 53.39%, placed at 54.31%, and ended with 634,673 um2 of cells, which with
the banks is 55.1% of the core.

Banks
-----

Data flow
^^^^^^^^^

Each stream has an even bank and an odd bank. The packet domain writes all eight through the macros'
port A on ``pclk``, and each output port reads the banks of its two streams through port B on its
sample clock. Column ``s`` holds stream ``s``, the even bank above the odd bank, so the west half of
the array is read by port A and the east half by port B. Each port's logic sits in the band above
its half, under its pins.

======  ===========  ======  ======================
Column  West edge    Stream  Read by
======  ===========  ======  ======================
0       111.36 um    0       port A (``sclk_a``)
1       876.85 um    1       port A (``sclk_a``)
2       1,642.34 um  2       port B (``sclk_b``)
3       2,407.83 um  3       port B (``sclk_b``)
======  ===========  ======  ======================

The odd banks sit on the south core edge (y = 15.12 um) and the even banks 100 um above them (y =
500.49 um), so the array ends at y = 885.86 um. The array is 2,981.96 um wide and centred, which
leaves 96.00 um of core west of column 0 and 95.80 um east of column 3. The logic band above it is
701.74 um high.

Orientation
^^^^^^^^^^^

The macro has all 380 of its signal pins on one long edge, on Metal2, which faces south in its LEF
orientation. Its supply pins are upright Metal4 stripes over its full height, and with them its
obstructions cover Metal1 to Metal3 whole and 94% of Metal4. Both rows are mirrored about the x axis
(``MX``, ``FS`` in the DEF), which turns the pin edges north, towards the logic and the block's
pins. The upper row faces the logic band directly. The lower row faces the mid channel, which the
column gaps join to the band. Without the mirror the lower banks' pins would face the south edge of
the die, with 15 um of margin and no way out.

Column gaps and mid channel
^^^^^^^^^^^^^^^^^^^^^^^^^^^

No signal crosses a bank from north to south. Metal2 to Metal4 are blocked over it, and Metal5, the
top signal layer, runs east to west. Each wire to a lower bank therefore goes down a column gap or a
side margin and then along the mid channel to its pin. The bank wrapper connects 90 of the 380 pins,
on 88 nets, ties 258 to constants, and leaves the 32 ``A_DOUT`` pins open (see DIFRX integration
notes, SRAM pins tied inside the block).

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
nets to one lower bank                 88 (address, data, clock and enable of
                                       each port)
Metal2, Metal4 (vertical)              0.48 um pitch, 2.08 tracks per um each
Metal3, Metal5 (horizontal)            0.42 um pitch, 2.38 tracks per um each
=====================================  ==========================================

Column gap, 80 um. A gap is the way down for the lower banks on both sides of it, so it carries at
most 2 x 88 = 176 wires. At 80 um it has 333 vertical tracks on Metal2 and Metal4, and 176 wires
take 53% of them, which leaves nearly half for the cells that stand in the gap and need Metal2 for
their pins. In run ``clean3`` the three gaps carried 122, 31 and 78 nets across the middle of the
upper row (west to east) and the side margins 10 and 16, so the busiest gap used 37% of its tracks.
Fewer nets than the worst case come down, because the write address and the odd banks' write data
are shared by all the lower banks.

Mid channel, 100 um. It is 10 um of halo on each side and 80 um of rows (20 rows across the core).
Along the channel, a cut above a lower bank carries at most that bank's 88 nets and the shared write
bus passing on to the next bank (10 address and 32 data nets), 130 wires against 476 horizontal
tracks on Metal3 and Metal5, or 27%. The rows take the lower banks' tie cells, one beside each tied
pin (1,032 cells of 1.92 um, about 2,000 um of row out of 63,000 um), their input buffers, and the
hold cells that the plan budgeted at the bank inputs (about 1,400 cells of 4.32 um, some 6,000 um of
row, see Design review, R8). So rows rather than tracks set the channel, and both are generous. In
run ``clean3`` the channel held 1,476 cells, 1,032 of them ties, at most 49 wires crossed the middle
of a lower bank, and none of the hold cells went there. We keep the room as margin for repairs on
the agreed outline.

Keep-outs
^^^^^^^^^

=====================  ========================================  ===================================
Keep-out               Extent                                    Purpose
=====================  ========================================  ===================================
halo                   rows cut 10 um short of every bank        keeps cells off the banks' edges,
                       (``MACRO_HALO``)                          where their pins escape
soft blockages         the mid channel across the core, and      keep global placement out, so that
                       each gap and side margin from the south   ties, buffers and hold cells placed
                       core edge to the top of the upper row     later find room
pin-edge strip         30 um above the upper row's halo, at      thins the logic where the upper
                       most 50% full (``PIN_EDGE_STRIP``,        banks' pins escape and the gap
                       ``PIN_EDGE_DENSITY``)                     wires turn down
spare boxes            60 x 20 um above the strip, one every     keep room for a spare group within
                       140 um along each upper bank, released    reach of every upper bank pin
                       by the spares stage
                       (``SPARE_RESERVE_*``)
=====================  ========================================  ===================================

A soft blockage binds global placement only. Tie placement, repair buffers, hold cells and detailed
placement may still use the space, and the ties of the lower banks must. In run ``clean3`` no cell
stood within 10 um of a bank at placement, and the final layout has 292 cells in the gaps and side
margins. Global placement put 1,050 cells in the pin-edge strip, and detailed placement moved all of
them out, so the strip's rows hold no cell at all, fillers included. Global placement therefore sees
the strip at density 0, so that it spreads those cells itself instead of leaving the legaliser to
pack them into the rows above. It also holds the banks' tie cells where the floorplan put them,
beside their pins, and keeps no repair from its timing-driven iterations, whose buffers the
density penalty had pushed far from their loads (run record Flow runs of release 2.0, Stable
placement). At the floorplan each tie serves up to eight loads of neighbouring pins
(``TIE_MAX_FANOUT``), but the placement stage's ``repair_tie_fanout`` gives every load a tie of its
own again, so the final layout of run ``r20-layout4`` has one tie a load.

Pins
----

All 158 signal pins are on the north edge, on Metal4, 0.28 x 1.0 um, 8.64 um apart (18 Metal4
tracks). Metal4 runs north to south, so the die reaches each pin straight from above. The pins are
in five groups, each centred at a fixed share of the die width (``PIN_GROUP_*``) and placed in the
order listed.

=============  ======  ====  ======================  =============================================
Group          Centre  Pins  Span (um)               Order, west to east
=============  ======  ====  ======================  =============================================
packet         0.14    69    155.04 to 742.56        ``s_axis_tdata[0]`` to ``[63]``,
                                                     ``s_axis_tvalid``, ``s_axis_tlast``,
                                                     ``s_axis_tready``, ``pclk``, ``rst_n``
port A         0.38    35    1,070.88 to 1,364.64    ``sa_data[0]`` to ``[15]``, ``sclk_a``,
                                                     ``sa_data[16]`` to ``[31]``, ``sa_valid``,
                                                     ``sa_stream``
scan control   0.50    3     1,593.60 to 1,610.88    ``scan_clk``, ``scan_mode``, ``scan_en``
port B         0.68    35    2,032.32 to 2,326.08    as port A, with ``sb_`` and ``sclk_b``
scan data      0.93    16    2,915.52 to 3,045.12    ``scan_in[0]`` to ``[7]``, ``scan_out[0]``
                                                     to ``[7]``
=============  ======  ====  ======================  =============================================

West to east the order is the one that the DIFRX interface, Ports, gives, with the packet bus first
and its LSB at the west end. It keeps the die's baseband channels in their order, channel A (port A,
streams 0 and 1, modem front end A) west of channel B (port B, streams 2 and 3, front end B), so the
die routes neither across the other. Each port's group sits over the half of the array that holds
its streams, and its clock pin sits between the Q half (bits 15:0) and the I half (bits 31:16) of
its data. ``scan_clk`` enters at the middle of the edge because it feeds all three clock muxes, and
an entry at the east end had given one tree about 2.7 ns of insertion (Design review, R9). The scan
data pins sit at the east end.

Power grid
----------

======================  ==========  ========================  ====================================
Layer                   Width       Pitch                     Use
======================  ==========  ========================  ====================================
Metal1 rails            0.44 um     every row (3.78 um)       cell supply, VDD and VSS alternate
TopMetal1 straps        2.2 um      75.6 um per net, VDD      upright, full core height, 42 per
                                    37.8 um after VSS         net, the block's supply pins
Metal5 straps           2.2 um      25.2 um per net           east to west over each bank and its
                                                              halo only, 15 per net and bank
TopMetal2               none                                  left to the die
======================  ==========  ========================  ====================================

The first VSS strap is 13.6 um inside the core (x = 28.96 um) and the first VDD strap 37.8 um after
it. Where a rail crosses a strap of the same net, a via stack joins Metal1 to TopMetal1, with five
cuts on each of Via1 to Via4 and two TopVia1 cuts. There are no Metal5 straps over the logic. They
would run parallel to the rails and feed none of them, and pdngen could not repair its channels
beside the banks with them (the run record Power grid: Metal5 straps only over the banks). Leaving
them out also keeps Metal5 for signals in the band.

Each bank has upright Metal4 supply stripes, 4.42 um wide, one every 8.84 um, alternating VDD and
VSS. Most of its VDD stripes are split, ``VDD!`` along the pin edge and ``VDDARRAY!`` over the
array, and both are tied to VDD. The bank grid lays Metal5 straps across those stripes, with an
array of Via4 cuts at each crossing, and joins the Metal5 straps to the TopMetal1 straps that pass
over the bank. A bank is thus fed through the same TopMetal1 straps as the cells around it.

IR drop
^^^^^^^

The limit is 3% of 1.2 V, 36 mV, on each rail. We estimate the drop from the TopMetal1 straps down,
with the workload's power of run ``clean3`` (58.3 mW at the typical corner, 21.0 mW of it in the
banks).

=============================================  =========================================
Step                                           Value
=============================================  =========================================
cell current, (58.3 - 21.0) mW at 1.2 V        31.0 mA
over the rows of the logic band, 2.20 mm2      14.1 nA per um2
one rail between two straps of its net         75.6 x 3.78 um, 4.0 uA
rail, 0.135 ohm/sq, 0.44 um wide               23.2 ohm, drop at its middle 12 uV
via stack, Via1 to Via4 at 20 ohm per cut      18 ohm, 73 uV
over 5 cuts, TopVia1 at 4 ohm over 2 cuts
typical drop in the band                       about 0.08 mV, 0.007%
=============================================  =========================================

The worst point is not in the band. In the middle column gap the rails are only 60 um long and reach
one strap of each net, and the banks' write clock runs down that gap through strong repeaters. Two
``sg13g2_buf_16`` of that branch stand side by side there, at y = 163 um, and draw 52 and 47 uW.
Their 83 uA through one via stack is 1.5 mV, and 47 um of rail to the farther one adds 0.6 mV, about
2.1 mV or 0.18% in all.

Sign-off's static analysis of run ``clean3`` found 0.16% on VDD (1.97 mV, at that repeater,
``wire17610``) and 0.16% on VSS (1.89 mV, at its neighbour ``wire17612``). It treats each TopMetal1
strap as an ideal source along its whole length, so the drop along the straps and in the die's grid
above is not in these figures (see DIFRX integration notes, Supply).

Clocks
------

Trees
^^^^^

Each functional clock enters at its pin, passes an ``sg13g2_buf_16`` placed just below the pin, and
runs to its clock mux (``difrx_clock_mux``, an ``sg13g2_mux2_2``), which selects ``scan_clk`` when
``scan_mode`` is 1. The buffer drives the long wire to the mux, which the flow first places at the
centroid of its registers. Without it the port's driver and the mux took 1.2 ns of the ``pclk``
insertion (the run record Clock trees: first trial). ``scan_clk`` reaches all three muxes through
its input buffer under its pin, which placement inserts as an ``sg13g2_buf_4`` and the clock tree
stage sizes up to an ``sg13g2_buf_16`` (``flow/cts.tcl``), so that all four clock pins drive their
long wires alike.

==========  ======================  ===========================  =================================
Clock       Mux in run ``clean3``   Register tree root           Bank clock pins
==========  ======================  ===========================  =================================
``pclk``    1,543 x 990 um          ``clkbuf_regs_0_pclk``       ``A_CLK`` of all eight banks
``sclk_a``  1,172 x 990 um          ``clkbuf_regs_1_sclk_a``     ``B_CLK`` of streams 0 and 1
``sclk_b``  2,073 x 987 um          ``clkbuf_regs_2_sclk_b``     ``B_CLK`` of streams 2 and 3
==========  ======================  ===========================  =================================

Behind each mux the tree builder makes two trees, a register tree and a bank tree, each rooted in an
``sg13g2_buf_16`` (``CTS_ROOT_BUFFER``), with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` levels below. A
``pclk`` register is about nine buffers from the mux. The bank clock pins join at the mux output, on
a branch of their own that runs down a column gap through ``sg13g2_buf_16`` repeaters, the middle
gap for the ``pclk`` write clocks and the gap between its two columns for each sample clock. The
builder balances the two trees of each clock with delay buffers (``sg13g2_buf_16``), two on
``pclk``, 23 on ``sclk_a`` and 20 on ``sclk_b`` in run ``clean3``. Each Farrow clock gate
(``sg13g2_slgcp_1``) drives a subtree of its own.

In release 2.0 the window stores' 16 clock gates hang on the banks' trees, since the builder
clusters them with the bank pins. With its default clusters of four up to 1.4 mm across it put up
to seven delay buffers before a gate, so the banks' tree is clustered in pairs within 200 um
(``CTS_MACRO_CLUSTER_*``). Each mux output also drives an ``sg13g2_buf_16`` placed beside it after
the tree is built, since the mux itself took 0.4 to 0.7 ns to drive the wires to both trees. In run
``r20-layout4`` the worst insertion is 2.07 ns and the worst skew 0.506 ns (``scan_clk``, slow;
DIFRX integration notes, Clocks).

The write clocks of the two middle columns are the earliest ``pclk`` sinks, 1.823 to 1.832 ns
against 2.248 ns for the latest register (slow corner), and that spread is the whole skew of
``pclk``. The outer columns' write clocks arrive at 2.074 to 2.146 ns, among the registers, which
span 2.058 to 2.248 ns. An early write clock takes setup time from the bank inputs and gives it to
their hold, which is long in the macro's library (0.8 ns, see the run record Detailed routing and
the first GDS).

Budgets against run ``clean3``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification allows 0.6 ns of skew within a domain and 2.7 ns of insertion delay, in both
modes. ``make clock-report`` measures the late arrival at the register and bank clock pins from the
block's clock pin, with the 5% derate and extracted parasitics. The worst figures:

=====  ============  =======  ==============  ======  =========  ======
Mode   Clock         Corner   Insertion (ns)  Margin  Skew (ns)  Margin
=====  ============  =======  ==============  ======  =========  ======
func   ``pclk``      slow     2.248           0.452   0.425      0.175
func   ``sclk_a``    slow     2.135           0.565   0.377      0.223
func   ``sclk_b``    slow     2.001           0.699   0.322      0.278
func   ``pclk``      fast     1.053           1.647   0.204      0.396
shift  ``scan_clk``  slow     2.241           0.459   0.463      0.137
shift  ``scan_clk``  fast     1.020           1.680   0.204      0.396
=====  ============  =======  ==============  ======  =========  ======

In ``shift`` all register and bank clock pins form one domain behind ``scan_clk``. Its latest sink
is a ``sclk_a`` register (``sa_data_reg[23]``), which ``scan_clk`` reaches 0.106 ns later than
``sclk_a`` does. The ``scan_clk`` buffer drives all three muxes from the middle of the edge, and the
``sclk_a`` mux lies about 420 um west of it. The shift insertion still leaves 0.459 ns to the limit.
In run ``clean2``, whose ``scan_clk`` input buffer was still an ``sg13g2_buf_4``, the shift
insertion was 2.621 ns and left 79 ps. Each mode's and corner's full figures are in DIFRX
integration notes, Clocks.

Hold cells
^^^^^^^^^^

Hold is repaired in func at both corners after the clock trees, in shift after that, again after
global routing, and once more in the ECO stages on the routed database, first in func (stage
``eco``) and then in shift (stage ``eco_shift``), each on its own extraction. ``HOLD_BUFFER_PERCENT``
(20) caps each repair at 20% of the instances, about 8,300 cells, and the plan budgeted about 1,400
hold cells (Design review, R8). The ECO stages repair up to a margin of 0.05 ns
(``ECO_HOLD_MARGIN``). The shift stage exists because the routed shift paths of the first release
2.0 layout kept a hold miss of 7 ps at the fast corner (``u_port_a.u_wcount_sync``), which the
func ECO does not see.

=========================  ==================================  ===========
Repair                     Worst before                        Hold cells
=========================  ==================================  ===========
clock trees, func          -0.839 ns, ``u_bank_s0_even``       281
                           ``A_DIN[20]``
clock trees, shift         -0.064 ns, a read-count             104
                           synchroniser
global routing, func       -0.339 ns, ``u_bank_s3_even``       36
                           ``B_ADDR[0]``
ECO                        +0.039 ns, ``u_bank_s2_even``       1
                           ``B_ADDR[0]``, under the margin
total                                                          422
=========================  ==================================  ===========

The final netlist of run ``clean3`` holds the 422 as 410 ``sg13g2_dlygate4sd3_1``, nine
``sg13g2_buf_4``, two ``sg13g2_buf_8`` and one ``sg13g2_buf_2``. Of these, 389 stand in the logic
band, many at the packet pins, where 65 inputs (``s_axis_tdata`` and ``s_axis_tlast``) each enter
through a delay cell. The other 33 stand in the column gap between columns 0 and 1, beside the upper
banks, and none went into the mid channel.

Scan chains
^^^^^^^^^^^

All 4,117 flops are scan flops, in eight chains, four in ``pclk`` and two in each sample clock
(``SCAN_CHAINS``), so no chain mixes clocks. The chains are threaded after global placement. The
flops of a domain are sorted west to east and cut into as many strips as the domain has chains, and
each strip is threaded in 50 um bands, east and west in turn, from south to north. A synchroniser's
first stage never ends a chain, and the last flop drives its ``scan_out`` through an
``sg13g2_buf_2``. ``scan_en`` reaches all scan flops and the ``SCE`` pin of both Farrow clock gates,
so that shift clocks all registers.

=====  ==========  =====  ===============================================  =====================================
Chain  Domain      Flops  First flop                                       Last flop
=====  ==========  =====  ===============================================  =====================================
0      ``pclk``    533    ``bank_data_even[16]``                           ``u_parser.in_data[4]``
1      ``pclk``    533    ``u_port_a.u_wcount_sync.d[1]``                  ``u_parser.in_number[6]``
2      ``pclk``    533    ``u_bank_s3_even.wr_en``                         ``u_recovery.step_integral[40]``
3      ``pclk``    532    ``u_recovery.u_count_sync.meta[7]``              ``u_recovery.integral[108]``
4      ``sclk_a``  497    ``u_port_a.first_older[0]``                      ``u_port_a.u_farrow.mu_h2[14]``
5      ``sclk_a``  496    ``u_port_a.second_even[4]``                      ``sa_data_reg[26]``
6      ``sclk_b``  497    ``u_port_b.u_wcount_sync.meta[19]``              ``sb_data_reg[5]``
7      ``sclk_b``  496    ``u_port_b.u_farrow.g_channel[0].sample_2[10]``  ``sb_data_reg[8]``
=====  ==========  =====  ===============================================  =====================================

The longest chain sets the shift to 533 cycles, 21.3 us at 40 ns. ``make scan-sim`` shifts all eight
chains through the netlist of run ``clean3`` and finds these lengths.

Functional ECO
--------------

Release 1.1 changes the reset of the ports' output registers (see DIFRX specification, Release
1.1). Release 1.0's RTL, scripts and database stay as they are, and the change is made on its
final database by ``make eco-gds`` (``scripts/eco.mk``), which

#. applies ``eco/eco1.patch`` to a copy of the RTL, model, cases and bench in ``build/eco1/src``,
#. synthesises the patched RTL with release 1.0's synthesis script and settings,
#. copies the new logic into release 1.0's final database and routes it
   (``flow/eco_functional.py``, one OpenROAD session that writes a database after each step),
#. extracts the result in a session of its own, and writes the final database and GDS as
   ``make gds`` does.

No tool computes a functional patch, so the ECO names what changes in ``eco/eco1.changes``: the
register pins whose logic is new (``RESET_B`` of the 70 output and ``h3`` registers of each port,
and ``D`` of the two stream registers), and one split. Release 1.0's synthesis merged each port's
slot register into its stream output register, since both toggled from the same reset. They now
differ, so the new netlist has a new slot register. The script gives it the old register's data,
clock, reset and output net with all its loads, and leaves the old cell, which keeps its name and
becomes the stream output register, only the port's buffer and its place on the scan chain. Every
register of the new netlist not in the database is added (the two synchronisers' four flip-flops
and the two slot registers). The clock roots and the chip reset's input net are reused by name.

For each named pin the script walks the pin's fan-in in the new netlist back to registers, ports
and reused nets, which already exist in the database, and copies every gate on the way. It leaves
out the new netlist's buffers, and ties each copied tie cell near its load. A pin that it connects
to an existing signal takes the copy of that signal, through its buffers, nearest to the cell that
has room for one more load (at most eight, the library's limit). The new registers of one clock
share one leaf of its tree, with room for all of them, so that a path between them sees no skew.
A new net with more than eight loads gets a buffer for each group of up to eight nearby loads,
level by level. Gates that drive nothing after the edits are then swept.

The new cells start at the middle of what they connect to. The fillers are removed, every other
cell is locked, and the detailed placer puts the new cells on free sites, so that no cell of
release 1.0 moves. The ECO keeps release 1.0's wires on every net whose pins did not change and
destroys them on the rest. Incremental global routing and one detailed route then route those
nets, and rounds of antenna repair follow until no net is over the ratio. The fillers go back into
the gaps, and the supplies are joined.

===========================  ==========================================================
Item                         Run ``clean4``
===========================  ==========================================================
cells added                  47: 6 registers, 9 gates, 32 buffers
cells removed                16 buffers of the old reset trees and one port path
cells moved or resized       0
nets whose wires were        71, in 6 minutes of global and detailed routing
destroyed and routed again
nets whose wires changed     163 (sign-off ``frozen``): the 71 and neighbours that
                             detailed routing moved
antenna rounds               1 (no net left over the ratio)
ECO stage                    12.5 minutes at eight threads
worst hold slack             +0.024 ns, fast corner (release 1.0: +0.051 ns)
===========================  ==========================================================

The run record Functional ECO of release 1.1 gives the times of each step and timing before and
after, and sign-off's ``[frozen]`` table holds ports, pins, pin order, outline and placement to
release 1.0's final database.

Functional ECO of release 1.2
-----------------------------

Release 1.2 moves the capture of the port reset to ``h3_valid`` (see DIFRX specification, Release
1.2). ``make eco2-gds`` (``scripts/eco2.mk``) applies ``eco/eco1.patch`` and then ``eco/eco2.patch``
to a copy in ``build/eco2/src``, regenerates the copy's cases from its model, synthesises it for
sign-off's equivalence check, and edits release 1.1's final database with
``flow/eco_reset_scan.py``. Extraction, the final database and the GDS follow as for release 1.1.

The change needs no new logic, so the script makes the edits that ``eco/eco2.changes`` lists
instead of copying cones from the new netlist:

* ``reset``: the ``RESET_B`` pins of ``h3_valid``, ``h2``, ``c0_at_h2``, ``mu_h2``, both enable
  synchroniser stages and the slot register (90 a port) leave the port reset's tree. They hang on
  a new branch of the output register's reset, one buffer from its root, which the fanout step
  then spreads over buffers of up to eight loads.
* ``data``: each stream register's ``D`` takes the inverse of its port's slot register through a
  new inverter. The release 1.1 gates that formed ``rst_n & ~stream`` drive nothing after that.
  Port A's two are swept. Port B's ``a21oi`` (``eco1_cell_6``) stays, driving only its antenna
  diode, because removing the diode left a gap in the diode names that made ``repair_antennas``
  crash (run record Functional ECO of release 1.2).
* ``scan``: release 1.1's six plain flip-flops are removed, and scan flip-flops with the same nets
  and the suffix ``_scan`` take their place. A scan flip-flop is 3.84 um wider, so it cannot always
  take the old site without moving, and the synchronisers move anyway. Each goes on the shorter
  chain of its clock, ahead of the rising-edge flop nearest to it, so it never ends a chain, and
  takes ``scan_en`` from the nearest copy with room. The chains of each sample clock go from 497
  and 496 flops to 498 and 498.
* ``leaf``: the two output reset synchronisers leave the leaf that clocks ``h3_valid``. Release 1.1
  hung them 430 um away from that leaf's other sinks, and the wire cost the ``h3[15]`` to
  ``h3_valid`` shift path 22 ps of hold. Each pair gets a leaf buffer of its own under the same
  branch, and starts beside the old leaf's buffer, so that the branch gains one load and little
  wire.
* ``hold``: that shift path still kept 9 ps less than in release 1.0, from the branch's new load
  and the rerouted nets around it, so a delay cell (``sg13g2_dlygate4sd3_1``, as the flow's hold
  repair uses) goes in front of ``h3_valid``'s scan input.

Placement, routing, antennas and fill then run as for release 1.1, with every start cell locked.

===========================  ==========================================================
Item                         Run ``clean7``
===========================  ==========================================================
cells added                  49: 6 scan flip-flops, 2 inverters, 2 clock leaf buffers,
                             38 buffers of the moved resets, 1 delay cell
cells removed                31: the 6 plain flip-flops, 23 buffers of the port resets'
                             trees and port A's 2 gates of the old stream input
cells moved or resized       0
nets whose wires were        108, in 6 minutes of global and detailed routing
destroyed and routed again
nets whose wires changed     212 (sign-off ``frozen``): the 108 and neighbours
                             that detailed routing moved
antenna rounds               1 (no net left over the ratio)
ECO stage                    11 minutes at eight threads
worst hold slack             +0.078 ns, fast corner (release 1.1: +0.024 ns, release 1.0:
                             +0.051 ns)
===========================  ==========================================================

The run record Functional ECO of release 1.2 gives the times of each step and timing before and
after, and sign-off's ``[frozen]`` table holds ports, pins, pin order, outline and placement to
release 1.1's final database.

Spare cells
-----------

The block carries groups of spare cells, so that a later fix can be made in metal alone. Each group
sits near the registers and bank pins of one clock region, holds the cells that the ECOs of
releases 1.1 and 1.2 needed, and ties every input through tie cells of its own, with every output
left open. From release 2.0 the flow places the groups itself, in stage ``spares`` between the
clock trees and routing, so that their ties are routed with the design. The mix, the reach and the
way the count follows from the reach are those of release 1.3, which added the groups to a routed
layout as an ECO (see Release 1.3 below).

Cell mix
^^^^^^^^

The mix follows the netlist's own and the two ECOs. Release 1.1 copied cones of ``a21oi`` and
``nand2b`` gates with six flip-flops, three inverters and 32 ``buf_4``. Release 1.2 needed six scan
flip-flops, two inverters, 38 ``buf_4`` for moved resets and one delay cell. Both changes needed
three flip-flops at each port, so a group holds two and neighbouring groups overlap.

==========================  =========  ===========================  ========================================
Cell                        A group    Release 1.2 netlist          Use
==========================  =========  ===========================  ========================================
``sg13g2_sdfrbpq_1``        2          4,052 (and 71 of ``_2``)     a new register, with reset and scan pins
``sg13g2_inv_1``            1          3,198                        inversion, polarity of a new input
``sg13g2_buf_4``            1          1,119                        repair buffer, spreading a new load
``sg13g2_dlygate4sd3_1``    1          411                          hold repair, as the flow's repair uses
``sg13g2_nand2_1``          1          5,857                        the commonest gate, or a second inverter
``sg13g2_nor2_1``           1          2,620
``sg13g2_a21oi_1``          1          2,047                        the gate of release 1.1's cones
``sg13g2_antennanp``        1          70                           a diode for a rerouted net
``sg13g2_tielo``            3          1,792                        ties for the group's 20 inputs
==========================  =========  ===========================  ========================================

Wide gates are left out, since one group builds them. An ``xor2`` is the ``nor2`` feeding the
``a21oi``'s ``B1`` with both inputs on ``A1`` and ``A2``. A ``mux2`` is the ``a21oi`` with the select
and the first input on ``A1`` and ``A2`` and the ``nor2`` of the select and the inverted second input
on ``B1``, followed by an inverter, the ``nand2`` with its inputs joined serving as the second
inverter. A change across a datapath word needs more than the groups near it hold. The diode
serves a rerouted net that breaks the antenna rule, since a metal-only change cannot add one.

``flow/spares.mix`` holds the mix (``SPARE_MIX``). The group's cells take 106 sites (50.9 um of row)
and the ties another 12.

Reach
^^^^^

A change that routes through a spare adds a wire to it and one back. At the slow corner an X1
output (``sg13g2_inv_1``, ``nand2_1``, ``sdfrbpq_1``) drives like 4.4 kOhm, and a signal wire has
0.173 fF and 2.07 Ohm per um (the kit's estimates for OpenROAD), so the wire costs 0.76 ps per um.
Its own resistance adds 0.5 r c L squared, about 4 ps at 150 um. We allow 115 ps for each leg,
about half of an X1 stage's own delay at its typical load (0.22 ns at 23 fF), which gives a reach
of 150 um, Manhattan (``SPARE_REACH_UM``). An X1 output into 150 um of wire and a pin (about 30 fF)
has a transition of about 0.3 ns at the slow corner, far inside the cells' Liberty limits. Every
register and every bank pin with a net (tied pins included) must have a spare flip-flop of its own
clock region within that reach, measured on the final database.

The reach serves logic changes. A setup fix in metal alone cannot resize cells, and a spare buffer
in series costs two legs and its own delay, so it pays only where it takes loads off the critical
net. A fix of a few tens of picoseconds is better made by rerouting alone.

The clock regions are the clocks of ``func.sdc``, and the sinks are found in the timing graph with
that SDC read, not by name. A region's registers are the edge-triggered cells whose clock pin its
clock reaches, both flip-flop sizes and no clock gates. Where it reaches a bank's clock pin
(``A_CLK`` in ``pclk``, ``B_CLK`` in the sample clock of the bank's port), the bank's connected pins
on that side are the region's bank pins. The stage found the same sinks that release 1.3 traced
from the clock ports through the trees.

============  =========  =========  ==========================================  ======
Region        Registers  Bank pins  Banks                                       Groups
============  =========  =========  ==========================================  ======
``pclk``      2,131      1,520      write port (``A_``) of all eight            76
``sclk_a``    1,118      760        read port (``B_``) of streams 0 and 1       39
``sclk_b``    1,118      760        read port of streams 2 and 3                38
============  =========  =========  ==========================================  ======

Placement
^^^^^^^^^

``make spares`` runs ``flow/spares.py`` on ``build/flow/cts/difrx.odb``. The plan
(``scripts/spare_plan.py``) sees the rows before any filler, so a free site is one that no cell
covers. The pin-edge strip, a partial blockage, is kept free as the placer keeps it, while the soft
blockages over the mid channel and the column gaps take groups, since the lower banks' pins face the
channel. A candidate place is a run of free sites wide enough for the flip-flop, with twice the
group's width of free sites within 12 um (``SPARE_ROOM``). A group's centre is the middle of the
flip-flop's width at the west end of that run. For each region in turn, the plan takes the
candidate that reaches the most sinks not yet reached, until none is left, and then drops each
group whose sinks the others reach. Centres reach within 140 um (``SPARE_PLAN_REACH_UM``), so that
the flip-flops, placed first at the centre, keep every sink within 150 um.

Each spare then takes the free sites nearest its centre within 40 um (``SPARE_SEARCH_UM``), every
group's flip-flops first, and each group gets ``sg13g2_tielo`` cells of up to eight loads
(``SPARE_TIE_FANOUT``) beside it. Every design cell is locked while ``detailed_placement``
legalises the new cells, and ``check_placement`` must pass. The stage fails if a design cell moved
or if a sink lies beyond 150 um of a spare flip-flop of its region. It writes into
``build/flow/spares/`` the group list (``groups.txt``), the spares by group (``spare_cells.txt``),
the spares and ties that stay off the chains and trees (``off_chain.txt``) and a summary
(``summary.txt``). Routing reads the stage's database, so the tie nets take global and detailed
routing, antenna repair and fill with the rest of the design. The repair of later stages can
shift a spare while it legalises its own cells, so the reach is checked again on the final
database.

Unused state
^^^^^^^^^^^^

A spare flip-flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low. Its clock pin is
on no tree, since the trees are built before the stage, and it is held in reset, so ``Q`` stays 0
and neither simulation nor power sees it toggle. Every gate input is tied low too, and the diode's
pin is left free. The spares hold no state of the design, so they stay off the scan chains. The
chains are stitched at placement, before the stage, and no later stage stitches. The scan shift
check lists the spares by name and fails on any listed cell whose inputs are no longer tied, so a
spare put to use must be stitched or taken off the list.

Using a spare
^^^^^^^^^^^^^

``make spare-reach`` writes ``build/checks/spares/reach/spares.txt`` from the final database:
group, region, cell, master and place of every spare, its distance from the group's flip-flop, and
for each flip-flop the nearest net with a load free under the fanout limit of eight of each kind,
namely the free and the gated clock leaves, the copies of ``scan_en``, and the resets by the net at
their root. A metal-only change follows these rules:

* A register in front of an output pin takes a free leaf and the output register's reset, never
  the port reset or a gated leaf, so that the pin changes only at a clock edge and keeps running
  while the port is disabled (DIFRX specification, Resets and Output port).
* The wire to a leaf is a new branch of that leaf, and the change times every sink of the leaf and
  of the reset net again at both corners, hold at the fast corner first.
* A new register is stitched into the chain of its clock through ``SCD`` and ``SCE`` in the same
  change, and takes ``scan_en`` from the nearest copy with room.
* A rerouted net that breaks the antenna rule takes the group's diode.
* The change has a configuration of its own with ``[frozen]`` keeping ``base_layers`` (the same
  cells in the same places, fill too), and sign-off's equivalence check compares it with its RTL.

Checks
^^^^^^

===========================  ==================================================================
Target                       What it does
===========================  ==================================================================
``make spares``              the stage, with its own reach check on the placed spares
``make spare-reach``         every register and bank pin of the final database has a spare
                             flip-flop of its region within 150 um, and writes the table
``make spare-reach-bad``     the same with the three groups that reach most sinks in the plan
                             left out, which must fail
``make scan-sim``            the scan shift of the final netlist, with the spares and ties
                             listed off the chains and each listed cell's inputs checked for
                             ties
``make scan-sim-bad``        a broken chain, and a design gate added to the list, each of
                             which must fail
``make clock-report``        the clock trees, with the spare flip-flops listed off the trees and
                             required to be reached by no clock
``make clock-report-bad``    a 10 ps skew limit, and a clocked register (``pclk_rst_sync_n``)
                             added to the list, each of which must fail
===========================  ==================================================================

Result
^^^^^^

Run ``spares-dev`` started from the clock-tree database of commit 993095e's RTL and ran
``make route eco gds`` at eight threads.

===========================  ==========================================================
Item                         Run ``spares-dev``
===========================  ==========================================================
groups                       153: 76 ``pclk``, 39 ``sclk_a``, 38 ``sclk_b``
cells added                  1,836: 1,224 spares, 153 diodes, 459 tie cells
spares against logic cells   2.95% of the 41,461 cells of the clock-tree database
                             (ties, diodes and banks aside)
design cells moved           0 in the stage (later legalisation moved 52 spares and ties by
                             12 um at most, and resized none)
reach                        farthest sink 145.0 um from a spare flip-flop of its region
                             (``sclk_a``), at least 1 and a median of 4 within 150 um,
                             and a group's cells within 55.7 um of its first flip-flop
routing                      no global route overflow, no detailed route violation
timing after the ECO stage   setup +0.428 ns (slow), hold +0.049 ns (fast)
stage times                  spares 0.5, global route 8.7, detailed route 22.5, ECO 19.6,
                             final database and GDS 0.3 minutes
===========================  ==========================================================

Release 1.3
^^^^^^^^^^^

Release 1.3 (commit 30f5ec5) added 147 groups to release 1.2's final database with
``make eco3-gds``, under the same rules. The plan was made from that database, where a free site
was one that a filler covered, and was committed as ``eco/eco3.groups``. Every start cell was locked
and none moved. The fillers came out, the 1,176 spares, 147 diodes and 442 tie cells were placed,
445 nets were routed in 10.5 minutes, and fillers went back into the gaps. Port B's release 1.1
gate ``eco1_cell_6`` (``sg13g2_a21oi_1``), which drove only a diode and whose output net added
98 ps to ``sb_stream``'s clock-to-output, was tied off as a spare of its nearest group. The 1,177
spares were 2.96% of release 1.2's 39,783 logic cells, and the farthest sink lay 147.5 um from a
spare flip-flop of its region. Detailed routing moved the wires of 871 nets, 45 clock nets among
them. The run record Spare cells of release 1.3 gives the steps and the figures.

Sizes and margins
-----------------

Each size is derived once, in the section named, and measured in run ``clean3``.

=========================  ========================  ===========  ======================================
Size                       Value                     Section      Run ``clean3``
=========================  ========================  ===========  ======================================
die                        3,204.48 x 1,602.72 um    Outline      5,135,884 um2, goal 5,136,000 um2
starting utilization       53% within 1.0 point      Outline      53.39%, placed 54.31%
column gap                 80 um                     Banks        busiest gap 122 nets, 37% of tracks
mid channel                100 um                    Banks        at most 49 wires across, 1,476 cells
halo                       10 um                     Banks        no cell within it
pin-edge strip             30 um at 50%              Banks        no cell (1,050 at global placement)
pin pitch                  8.64 um                   Pins         158 pins in five groups
TopMetal1 straps           2.2 um, 75.6 um per net   Power grid
static IR drop             3% per rail               Power grid   0.16% VDD, 0.16% VSS
skew                       0.6 ns                    Clocks       0.425 ns func, 0.463 ns shift
insertion delay            2.7 ns                    Clocks       2.248 ns func, 2.241 ns shift
hold cells                 about 1,400 budgeted      Clocks       422
scan chains                8                         Clocks       496 to 533 flops
=========================  ========================  ===========  ======================================
