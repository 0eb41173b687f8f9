Gate-level simulation of PORT_CTRL writes, release 1.2
======================================================

Release 1.2 passes this check at both corners. A ``PORT_CTRL`` write that clears the enable bit
and sets the reset bit was stepped across an ``sclk`` edge 314 times, with 0 failing edges and 0
watch violations (design review F7). The netlist's two synchronisers took the write at the same
edge as the RTL, one of them an edge later, or both an edge later, and every edge showed either
the RTL's word or, at the one edge where the specification allows it, the next sample whole.

What was run
------------

``make gate-delay-ctrl-release12 GATE_JOBS=4`` ran at commit 1ebe1c0 on release 1.2's final
database in ``build/eco2/final`` and its patched copy. It uses the SDF of both corners, the sources
and the compiled bench of ``gate-delay-release12`` (see Gate-level simulation with delays, release
1.1, for how they are made), with ``+mode=ctrl``.

Each port's run first waits for valid samples of both its streams. The top of the bench then puts
a configuration packet on the bus between two packets of the ``stopstart`` case, with the single
write ``PORT_CTRL`` = 2 (enable 0, reset 1). The RTL takes the write 7 ``pclk`` edges after the
packet's header is transferred. The port's clock leaves the grid once for six edges, so that the
first of them lies at the chosen offset after that ``pclk`` edge, with a gap of one to two periods
before it and never less than a period. The clock then goes back to the grid before the reset
request falls, and a second packet writes a target fill of 64 to both streams and enables the port
again. The streams acquire again on their next packets, and the next write waits until both give
valid samples, about 4.2 us after the one before. The two ports step at the same time in one
simulation, and a packet goes on the bus only between two packets of the case.

A first write on the grid gave, for each port and corner, the time from the write's ``pclk`` edge
to the D pins of the two first stages, ``u_port_a.u_enable_sync.meta`` and ``u_sclk_a_rst.meta``
(``b`` likewise), and from the ``sclk`` pin to their clock pins. Their difference is the offset
above which the simulation's flip-flop takes the write at that edge. With the wires into D and the
clock added back, the setup and hold of the SDF give the window in which a real flip-flop may take
either value. Offsets are in ps after the RTL's write edge. These 16 calibration writes, one a port
in each simulation, are not counted below.

======  ======  ===========  ===========  ===========  ===========  ==============  ==============
Port    Corner  Enable D     Enable       Reset D      Reset        Enable window   Reset window
                after write  clock        after write  clock        with setup and  with setup and
                                                                    hold            hold
======  ======  ===========  ===========  ===========  ===========  ==============  ==============
A       slow    2,763        2,000        2,790        2,022        1,120 to 1,242  1,036 to 1,145
B       slow    2,800        1,664        2,768        1,795        1,487 to 1,613  1,228 to 1,337
A       fast    1,092        804          1,125        805          413 to 453      422 to 459
B       fast    1,110        670          1,119        728          557 to 598      491 to 528
======  ======  ===========  ===========  ===========  ===========  ==============  ==============

The offsets went from -2 ns to +2 ns by 250 ps, by 10 ps from 100 ps below the lower of the two
simulated change-over offsets to 100 ps past the later window, and by 1 ps at each change-over.

======  ======  =====================  ====================  =======
Port    Corner  Simulation takes the   10 ps steps           Writes
                write above (enable /
                reset)
======  ======  =====================  ====================  =======
A       slow    763 / 768              650 to 1,350          89
B       slow    1,136 / 973            860 to 1,720          105
A       fast    288 / 320              170 to 560            58
B       fast    440 / 391              280 to 700            62
======  ======  =====================  ====================  =======

Result
------

Every write took place at the predicted ``pclk`` edge, and the D pins moved at the calibrated
times. The summary of the run reads:

.. code-block:: text

   slow: 4 simulations, 1876 s wall, the longest 1036 s, 89 writes on port A and 105 on port B
   fast: 4 simulations, 1536 s wall, the longest 602 s, 58 writes on port A and 62 on port B
   GATE DELAY PASS: 0 failing edges, 0 watch violations, 0 other failures, 0 broken runs

The outcomes, counted from the edge at which each first stage took the write against the edge at
which the RTL took it:

======  ======  =========  ============  ============  ===========  ====================
Port    Corner  Same edge  Enable first  Reset first   Both one     Third edge after the
                                                       edge later   capture: next sample
======  ======  =========  ============  ============  ===========  ====================
A       slow    71         2             0             16           16
B       slow    70         0             18            17           17
A       fast    39         5             0             14           14
B       fast    41         0             6             15           15
======  ======  =========  ============  ============  ===========  ====================

* Same edge: all negative offsets, where the RTL and the netlist both take the write at the next
  edge, and all offsets above both change-overs. Every edge showed the RTL's word. The offset 0 was
  moved to 4 ps, clear of the ``pclk`` edge.
* Both one edge later: offsets from 4 ps up to the lower change-over. The RTL takes the write at
  an edge before the write has reached either first stage. The pins matched the RTL at every edge
  but the third after the RTL's capture, which showed the next sample whole, ``valid`` = 1, every
  time. That is the sample that a reset asserting one edge later lets out, as the specification's
  two or three edges for a configuration reset allow.
* Enable first (port A) and reset first (port B): offsets between the two change-overs. Every edge
  showed the RTL's word. With the enable first, edge ``k`` of the netlist's own reset shows
  ``valid`` = 0 and ``data`` = 0 (the case of F7), which is the word the RTL, whose reset came an
  edge earlier, shows at that edge. With the reset first, ``h3_valid`` takes the cleared
  ``h2_valid`` at edge ``k`` as it would with both together.

No edge showed ``valid`` = 0 with data set, ``valid`` = 1 with part of a sample, a ``stream`` that
did not toggle, or an X, and ``s_axis_tready`` matched the RTL at every cycle.

Bad run
-------

``make gate-delay-ctrl-bad`` moves the 36 ``h3`` registers of each port onto the port reset in
the netlist (``scripts/gate_delay_prepare.py --mutant h3-port-reset``) and runs the fast corner in
one simulation, with 100 ps steps over the calibrated span and the change-overs. The port reset
then clears the last stage's sample before the edge that should still show it. The target passes
only if the run fails with ``valid`` = 1 and ``data`` = 0 at the second edge after the capture.
At commit 18f589f it passed in 6 min 23 s, with the netlist's preparation and compile:

.. code-block:: text

   GATE FAIL port b corner fast: offset 392 ps edge 2           at 32197356 ps: gate 1/00000000/0, expected 1/e157c711/0
   GATE FAIL port a corner fast: offset 288 ps edge 3 (relaxed) at 26912864 ps: gate 1/00000000/1, expected 0/00000000/1 or 1/562fffdf/1
   GATE DELAY FAIL: 19 failing edges, 0 watch violations, 0 other failures, 0 broken runs
   the h3 mutant shows valid 1 with data 0 at the edge after a PORT_CTRL write's reset, as it should

Two earlier runs gave the same 19 failing edges, but the target did not accept them. It expected
the exit status 1 of the run script where the sub-make gives 2, and at first its pattern also
missed the spaces that Icarus pads the empty tag after the edge number with.

Every write and both calibration writes failed, at the second edge after the capture or, where
both stages were late, at the third, except the three writes on port A that took the enable first
(289, 300 and 320 ps). There the netlist's reset asserts only after the edge that shows the last
stage, and ``h3_valid`` is already 0 from the enable, so the cleared ``h3`` never reaches the pins.
An enable that falls first therefore hides a port reset that reaches ``h3``, and the check finds
such a fault only at the other offsets.

Time and memory
---------------

At ``GATE_JOBS=4`` the run took 31 min 48 s, with the compile of the bench. The longest
simulation took 1,036 s at the slow corner and 602 s at the fast corner, for about 26 and 16 writes
after the preamble and the calibration write. That is about 35 s (slow) and 30 s (fast) of wall
time for the 4.2 us that a write takes. The default ``GATE_JOBS=8`` runs all eight simulations at
once. It was not run, since the machine was shared, and should take about as long as the longest
simulation, some 18 minutes with the compile. One simulation at the slow corner, with a few
offsets, reached a maximum resident set of 478,600 kB under ``/usr/bin/time -v`` (6 min 2 s), and
the compile of the bench 1.1 GB.

The stall runs were not changed by this. ``make gate-delay-release12 GATE_JOBS=2`` at commit
04f737b passed with 0 failing edges and 0 watch violations over 60 and 58 stall resets on ports A
and B at the slow corner and 58 and 58 at the fast corner, the 234 of the sign-off record of
release 1.2. Its summary line now also gives the longest simulation of each corner.

What was not checked
--------------------

* Metastability. The simulation's flip-flops take D at the clock pin, and the windows of the first
  table lie 0.26 to 0.48 ns (slow) and 0.10 to 0.17 ns (fast) above the simulation's change-overs.
  On port B the reset's window lies wholly below the enable's at both corners, as in the
  simulation. On port A the two windows overlap at both corners, so a real port A can take the
  reset first as well, and at the slow corner that is the likelier order, while the simulation
  showed only the enable first there. The reset first was run on port B only, and for port A it
  rests on the same RTL and on the reasoning above.
* Writes while the port's clock is stopped, writes of the enable bit or the reset bit alone, and
  the enabling write, which always lands on the grid.
* Traffic other than ``stopstart``'s, whose target fill is 64 after the first write, and clocks
  other than the 16.180 ns ``sclk`` of the gate-level bench.
* The Python model. The release's RTL stands in for it, and the model still resolves both
  synchronisers at the same edge.
