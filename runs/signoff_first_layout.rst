First sign-off runs on a routed layout
======================================

The first routed layout (commit effcdd8: 38,961 cells, detailed routing with no router
violations, GDS streamed with the kit's cell and SRAM layouts) went through every check of
``signoff run signoff/difrx.toml`` with eight cores. The aim was to see every class of violation
once. The synthesised netlist and the final database and GDS were copied aside first, so that the
flow could go on meanwhile.

==============  ======  ======================================================================
Check           Result  What it said
==============  ======  ======================================================================
lock, design    PASS
size            PASS    29,920 of the 64,000 cells planned
bench           PASS    18 of 18 items
coverage        PASS    one exclusion (the writer's unreachable ``default`` arm)
mutants         PASS    one survivor, the equivalent moved-mask mutant
gatesim         PASS    24 of 24, on the synthesised and the final netlist
structure       PASS
crossings       PASS    6 of 6 entries
equiv, rtl      PASS    148 of 15,036 compare points of ``rtl`` rest on random cycles
placement       PASS
macros, grid    PASS
routing         PASS    no marker of the router's checker, no open or short
lvs             PASS    10 of 10 items
antenna         FAIL    71 nets, worst ratio 581 on Metal3 at a scan input
parasitics      FAIL    64 output port nets read as unrouted
power, ir       ERROR   the parasitics do not fit the layout (``sb_data[4]:8`` not found)
electrical      FAIL    six slew misses at bank read addresses (0.72 ns, limit 0.595 ns),
                        two capacitance misses (a placement buffer at 328 fF, a bank output at
                        72 fF)
slack           FAIL    pclk setup -0.251 ns at the slow corner, five endpoints; every hold
                        check passes at both corners in both modes
clocks, sdc     PASS
==============  ======  ======================================================================

The tool's lines for the failures::

    FAIL  antenna      fail nets: 71 nets break an antenna rule: net18192 on Metal3 at
                       u_port_a.first_older[18]/SCD (ratio 581.48, at most 200.00), ...
    FAIL  parasitics   fail slow_1p08V_125C: 64 of 39071 loaded nets have no or partial
                       parasitics (unrouted or open?): sa_data[0], sa_data[10], ...
    ERROR power        error run: the parasitics do not fit the layout (pin sb_data[4]:8 not found)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.25143 ns (at least 0),
                       u_recovery.step_integral[1]/Q to u_recovery.integral[14]/D

Causes and fixes
----------------

Parasitics, power and IR drop have one cause. Synthesis names each flop after the net that it
drives, so the 64 output data registers were called ``sa_data[i]`` and ``sb_data[i]``, exactly
like the ports. In the extracted parasitics the port's net and the register then share a name,
and the reader could not place the register's nodes. Synthesis now renames a register that would
take a port's name to ``NAME_reg[i]``.

The flow had no antenna repair. ``repair_antennas`` now runs after the last incremental global
route. On the next layout it found 72 violations and cleared them with 66 jumpers and 11 diodes.

The slew and capacitance misses sit on long nets to the banks, where the route's wires came out
longer than the global-route estimate. The repair margins went from 20% to 35%.

The setup miss is a 48-bit add in the loop's integrator, followed by a chain of 19 single
``sg13g2_buf_1`` rebuffers that the timing repair had strung on the path (about 2.5 ns). The flow's
own extraction read +1.9 ns of slack, because sign-off's slow corner takes 12% more wire
capacitance and the 5% derates. Timing repair at global routing now keeps a 0.3 ns setup margin.


Second layout
-------------

The flow was rebuilt from synthesis with those fixes (commit 8b438d8) and the new layout, again
free of router violations, went through the same run (``full2``). Parasitics, power and IR drop
now run, and the port nets are extracted. Three checks still fail:

==============  ========================================  ========================================
Check           First layout (``full1``)                  Second layout (``full2``)
==============  ========================================  ========================================
antenna         71 nets                                   19 nets, worst ratio 583 at a bank input
parasitics      64 port nets unread                       PASS
power, ir       ERROR                                     PASS, VSS drop 0.18%
electrical      6 slew, 2 capacitance pins                3 slew pins, 0.707 ns at ``u_bank_s2_odd``
slack           pclk setup -0.251 ns, 5 endpoints         pclk setup -0.391 ns, 5 endpoints
all others      PASS                                      PASS
==============  ========================================  ========================================

The setup miss grew. The global-route repair, now asked for a 0.3 ns margin, strung about 50
``sg13g2_buf_1`` rebuffers in series on the integrator's carry path (125 rebuffers in the routed
database against 2 after the clock tree), and still ended at -0.485 ns in its own view::

    final |       0 |     133 |      123 |      0 |    54 |    +0.1% |   -0.485 |       -5.6 |      -79.2 |    287 | u_recovery.integral\[14\]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The antenna repair after global routing cleared its own count (72 violations, then 66 jumpers
and 11 diodes, then none), but detailed routing lengthened 19 nets past the limit again.

The flow now repairs setup at global routing without buffering (``-skip_buffering``), repairs
antennas with a 60% ratio margin and slew with a 50% margin there.

DRC in both runs: the main deck (front and back end), the well deck and four of the six extra
decks found no marker. The other two extra decks were still running after about 50 minutes of
processor time each when the runs were stopped, so DRC has no verdict yet.

Third layout
------------

With those changes (commit 8a6141f) the flow routed a third layout with no router violations. A
partial run (``full3``: slack, electrical, antenna, routing, parasitics, placement, macros, grid,
clocks, sdc, constrained, exceptions, corners) gave::

    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row difrx:electrical:slew/*: remove the row
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.017986 ns (at least 0), u_recovery.step_integral[1]/Q
                       to u_recovery.integral[60]/D; 1 of 8683 endpoints miss, by 0.01799 ns in all
    FAIL  antenna      fail nets: 15 nets break an antenna rule: net17911 on Metal3 at
                       u_port_a.u_farrow.u_clock_gate.u_gate/SCE (ratio 350.88, at most 200.00), ...

=============  ==========================  ==========================
Check          Second layout (``full2``)   Third layout (``full3``)
=============  ==========================  ==========================
pclk setup     -0.391 ns, 5 endpoints      -0.018 ns, 1 endpoint
slew           3 pins over                 none
antenna        19 nets                     15 nets
=============  ==========================  ==========================

The slew row left ``signoff/pending``. The last 18 ps on the integrator and the antenna nets are
the next work: an ECO stage on the routed database (timing repair on extracted parasitics and
antenna repair after detailed routing, then an incremental route), as a scripted stage of the
flow.
That stage and the sign-off runs on its results are in ``runs/flow_eco.rst`` and
``runs/signoff_clean_checkout.rst``.

Checks that the project runs itself, on the second layout:

==================  ======================================================================
Check               Result
==================  ======================================================================
clock-report        CLOCK PASS: insertion 2.26 ns (pclk), 2.63 ns (shift), skew 0.49 ns
reset-report        RESET PASS: recovery and removal met in every domain at both corners
fourstate           FOURSTATE PASS
scan-sim            SCAN PASS, eight chains of 496 to 533 flops
check-floorplan     PASS
the -bad twins      each rejects its bad input
==================  ======================================================================
