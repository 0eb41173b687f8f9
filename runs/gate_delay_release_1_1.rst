Gate-level simulation with delays, release 1.1
==============================================

Release 1.1 fails this check at both corners, as expected. When a stall reset asserts near an
``sclk`` edge, the first edge after it can load a mixed word. The check found 344 mixed words, all
at the first edge after the assertion. The mixed words found are not the ones the specification
describes, with ``valid`` = 1 and some data bits at 0. Instead, 277 words have ``valid`` = 0 while
data bits are still set, and 67 have ``valid`` = 1 and the whole sample but the wrong ``stream``.

What was run
------------

``make gate-delay-sim`` ran at commit 55da2d3, with ``GATE_ODB``, ``GATE_SPEF_DIR`` and
``GATE_RTL_DIR`` set to the final database, the extraction folder and the patched copy of run
``clean4``'s ECO. ``scripts/gate_sdf.tcl`` wrote one SDF for each corner, in its own OpenROAD
session, from the database and that corner's SPEF, with the functional constraints. The session of
the slow corner also wrote the netlist. The slow SDF carries late delays at 1.08 V and 125 C. The
fast SDF carries early delays at 1.32 V and -40 C.

Icarus Verilog 13 (``-gspecify``, ``$sdf_annotate``) simulated the netlist with the kit's cell and
SRAM models. The release's RTL ran in the same simulation, at zero delay and on the same
stimulus. The RTL stands in for the Python model here. This run did not use the model, but
``make bench`` holds the RTL to it. The packets are the beats of the patched copy's ``stopstart``
case.

Icarus refuses the kit's ``ifnone`` edge paths, and the kit's 10 ps time precision would round
every annotated delay. The simulation therefore reads a run-time copy of the cell models, which
``scripts/gate_delay_prepare.py`` makes with the paths unconditional and a 1 ps precision. Icarus
finds each SDF instance by searching its parent's children in turn, which took eight and a half
minutes a run on the flat netlist. The same script therefore puts the cells into modules of 256,
and annotation then takes seconds.

Each corner's offsets were split over 4 simulations. The two corners ran side by side, 8 processes
at a time. The slow corner took 522 s and the fast corner 344 s, and the whole target took 9
minutes with the compile. A second run at commit a248142, from an empty output folder, wrote the
SDFs again and gave the same failing edges and watch violations, line for line. It took 8 min 51 s
in all, with 410 s for the slow corner and 242 s for the fast corner. It ran 645 stops at the slow corner and 305 at the fast corner, plus two calibration stops
per port in each simulation. A simulation runs at about 5 s per microsecond of simulated time. It
takes about half a minute to load, and its preamble, until both streams of both ports give valid
samples, takes 11 us. The slow simulations reach 104 us and the fast ones 57 us.

Each stop holds the port's clock low until the packet domain's stall timer fires, 66 ``pclk`` edges
after the last ``sclk`` edge. The stop always ends at the same ``pclk`` phase. The clock returns so
that the second returning edge lies at the chosen offset from the stall reset. The offset is the
time at which the reset reaches the clear pin of ``u_sclk_a_rst`` or ``u_sclk_b_rst``, minus the
time of that edge at the block's pin. The run takes the reset's delay after the ``pclk`` edge, and
its ``pclk`` cycle, from two calibration stops, and then checks every stop against them.

The offsets went from -2 ns to +2 ns in steps of 250 ps. The 10 ps steps covered the calibrated
spread of the reset at the output registers' D pins, plus 200 ps on each side.

======  ======  =====================  =======
Port    Corner  10 ps steps (ps)       Offsets
======  ======  =====================  =======
A       slow    -1,790 to +1,200       305
B       slow    -2,840 to +480         340
A       fast    -610 to +680           142
B       fast    -1,060 to +450         163
======  ======  =====================  =======

Three things differ from plain operation, so that the netlist and the RTL stay cycle for cycle
together.

* ``sclk`` runs at 16.180 ns, 0.6% fast, so that three of its periods make five ``pclk`` periods.
  Each of its edges then falls at one of three phases of ``pclk``. The phases lie between 556 and
  1,285 ps from every crossing's window, from the crossings' delays in the same SDF. Otherwise the
  netlist and the zero-delay RTL could take a Gray count or a handshake a cycle apart, and from
  then on their loops would differ.
* Only the two returning edges and the three after them leave that grid. The clock then pauses
  until 3 ns after the stall request's fall has reached the synchroniser, so that the release never
  meets an edge.
* The netlist's inputs change 4.2 ns (slow) and 2.9 ns (fast) after ``pclk``, within their budget
  behind the clock tree.

The RTL asserts the stall reset at the ``pclk`` edge itself, 1.2 to 3.1 ns before the netlist
does. Where that puts the RTL's first reset edge one edge before the netlist's, that edge is judged
with the first two.

Outside the first two edges after an assertion, every edge of both ports matched the RTL exactly.
So did the 950 stops, the 32 calibration stops and the runs between them, and ``s_axis_tready``
matched at every cycle.

Timing checks in Icarus
-----------------------

``make gate-delay-probe`` runs a kit flip-flop with setup, hold, recovery and removal in its SDF.
Icarus 13 compiles ``$setuphold`` and ``$recrem`` to nothing and warns so. It makes the delayed
signals plain copies and skips the SDF's TIMINGCHECK entries, and no notifier ever changes. A
flip-flop takes whatever D holds at its clock pin, and its output never goes to X.

The bench therefore watches setup and hold itself, with the SDF's values. It watches the D pins of
``sa_data_reg*``, ``sa_valid``, ``sa_stream`` and their ``sb_`` twins, and of each port's
``h3_valid``. A violation at an output register fails the run. At ``h3_valid``, a change while
the port reset holds it clear is ignored, because in release 1.1 the reset clears it. A change
during a stop is listed as a note, because in release 1.2 that register samples the reset by design.
No other register is watched.

* The synchronisers' first stages sample asynchronous inputs by design.
* The other flip-flops, and recovery and removal at every reset pin, are left to sign-off's static
  timing and the reset report.

Delays of the reset
-------------------

The first table gives these delays from the calibration stops, in ps.

* Clear is the delay from the ``pclk`` edge to the synchroniser's clear pin.
* Clocks is the delay from the ``sclk`` pin to the output registers' clock pins.
* The last three columns give the delay from the clear pin to each output register's D pin, where
  the reset arrives. A data bit's D pin moves only if that bit would load a 1, and 23 of port A's
  32 bits and 25 of port B's moved.

======  ======  =====  ===========  ======  =====  ===========
Port    Corner  Clear  Clocks       stream  valid  data
======  ======  =====  ===========  ======  =====  ===========
A       slow    3,140  1,998-2,102  1,003   2,623  2,902-3,603
B       slow    2,961  1,634-1,779  1,484   3,407  3,696-4,341
A       fast    1,238  803-843      329     860    950-1,221
B       fast    1,190  660-726      469     1,199  1,299-1,546
======  ======  =====  ===========  ======  =====  ===========

The second table gives, for each register, the offset below which an edge loads the reset into it.

======  ======  ======  ======  ==============
Port    Corner  stream  valid   data
======  ======  ======  ======  ==============
A       slow    +995    -524    -803 to -1,588
B       slow    +278    -1,630  -1,919 to -2,635
A       fast    +474    -20     -110 to -408
B       fast    +245    -473    -573 to -858
======  ======  ======  ======  ==============

At the slow corner, the reset reaches one port's D pins over 2.6 to 2.9 ns. Between ``valid``
and the last data bit alone, it takes 0.9 to 1.0 ns. The specification expected a few hundred
picoseconds. The ``stream`` input takes the port reset directly, so it changes first, 1.6 to
1.9 ns before ``valid`` at the slow corner. ``valid`` follows ``h3_valid``'s clear. The data bits
come last, since ``h3_valid`` reaches them through a buffer tree and the gate with the Farrow
output.

Result
------

The check failed at both corners, with 344 failing edges and 1,618 watch violations. All 344
failing edges are the first edge after the assertion. Every watch violation is at an output
register, at an offset within a setup time of that register's window in the table above.

======  ======  ==============  =================  ===================  ===============
Port    Corner  Failing edges   Offsets (ps)       valid 0, data set    valid 1, stream
======  ======  ==============  =================  ===================  ===============
A       slow    130             -1,580 to +950     106                  24
B       slow    121             -2,630 to -90      97                   24
A       fast    46              -400 to +160       38                   8
B       fast    47              -830 to +240       36                   11
======  ======  ==============  =================  ===================  ===============

The check found no word with ``valid`` = 1 and some data bits at 0. At every port and corner,
``valid``'s D takes the reset before any data bit's D. The lead is 279 ps (port A) and 289 ps
(port B) at the slow corner, and 90 and 100 ps at the fast corner. No data register is clocked
more than 3 ps after the ``valid`` register. So any edge that loads the reset into a data bit has
already loaded it into ``valid``. Instead, the check shows two other mixed words.

* Between ``valid``'s offset and the last data bit's, the word has ``valid`` = 0 while some or all
  data bits still hold the sample. For example, port A at the slow corner, offset -850 ps, showed
  ``0/ccee2a68/0`` for the sample ``ecee2a68``.
* Between ``stream``'s offset and ``valid``'s, the word has ``valid`` = 1 and the whole sample, but
  ``stream`` = 0 where it should have toggled to 1. When ``stream`` should go to 0, the reset gives
  that value anyway, so only every other such stop fails.

The table under Failing edges lists every failing edge. Gate is the word at the netlist's pins as
valid/data/stream. Sample is the whole sample that ``valid`` = 1 would have to carry. Its data is
the RTL's ``farrow_y`` just before the edge, and its stream is the inverse of the ``stream`` shown
at the edge before.

Not checked
-----------

* Metastability. Icarus takes D at the clock pin. The watched flip-flops sample 0.23 to 0.54 ns
  before the pin at the slow corner, and 0.10 to 0.17 ns at the fast corner (the SDF's setup and
  negative hold). In silicon the offsets of the table sit lower by about that much. The order of
  ``stream``, ``valid`` and the data bits stays, but at the fast corner the 90 to 100 ps lead of
  ``valid`` is close to the spread of these windows. A register whose D moves inside its setup and
  hold window can also resolve late or either way, which the simulation cannot show.
* Unwatched registers, and any recovery or removal check, as above.
* Wire delays at pins without a path of their own. On the flat netlist, Icarus took half an hour to
  annotate its 95,000 INTERCONNECT entries. We add each wire's delay to the paths of the pin it
  loads instead, and we did not try INTERCONNECT again on the grouped netlist. Wires into D, scan
  and macro inputs are dropped. The longest dropped wire is 168 ps (slow) and 107 ps (fast). At
  the watched registers, the dropped wires are at most 16 ps at D and 9 ps at the clock, and the
  watch adds them back.
* State-dependent delays. A cell's delays under several conditions are taken as the largest at
  the slow corner and the smallest at the fast corner. The macro's output bits share the delay of
  bit 0, as Icarus allows one delay for a bus path, and the SDF gives all bits the same delay.
* Data bits whose D did not move in the calibration stops. The 10 ps steps cover the bits that
  moved, plus 200 ps. Other bits are covered by the 250 ps steps only.
* A clock that returns at another time. The second returning edge is always the one near the
  stall reset, so the clock returns about 1.5 to 2 ``pclk`` cycles before the reset. The
  synchroniser's release near a running edge, other ``pclk`` phases of the stall, and ``sclk`` at
  its nominal 16.276 ns were not run either.
* Configuration resets, chip resets, clocks that stop high, and scan.

Failing edges
-------------

Offsets are in ps. Edge 1 is the first edge whose clock reaches the output registers after the
reset reaches the clear pin.

====  ======  ======  ====  ============  ============
Port  Corner  Offset  Edge  Gate          Sample
====  ======  ======  ====  ============  ============
A     slow     -1580  1     0/00000002/0  1af91e4b/0
A     slow     -1570  1     0/00000002/0  1af91e4b/0
A     slow     -1560  1     0/00000002/0  f027d23a/0
A     slow     -1550  1     0/00000002/0  f027d23a/0
A     slow     -1540  1     0/00000002/0  f027d23a/0
A     slow     -1530  1     0/0000001a/0  f027d23a/0
A     slow     -1520  1     0/0000000a/0  1542278a/0
A     slow     -1510  1     0/0000008a/0  1542278a/0
A     slow     -1500  1     0/0000008a/0  1542278a/0
A     slow     -1490  1     0/0000008a/0  1542278a/0
A     slow     -1480  1     0/000000d7/0  f8d8cdd7/0
A     slow     -1470  1     0/000000d7/0  f8d8cdd7/0
A     slow     -1460  1     0/000000d7/0  f8d8cdd7/0
A     slow     -1450  1     0/000000d7/0  f8d8cdd7/0
A     slow     -1440  1     0/0000007c/0  f775317c/0
A     slow     -1430  1     0/0000007c/0  f775317c/0
A     slow     -1420  1     0/0000007c/0  f775317c/0
A     slow     -1410  1     0/0000007c/0  f775317c/0
A     slow     -1400  1     0/00000013/0  1606da13/0
A     slow     -1390  1     0/00000013/0  1606da13/0
A     slow     -1380  1     0/00020013/0  1606da13/0
A     slow     -1370  1     0/00020013/0  1606da13/0
A     slow     -1360  1     0/000100e8/0  e0fd11e8/0
A     slow     -1350  1     0/001900e8/0  e0fd11e8/0
A     slow     -1340  1     0/001d00e8/0  e0fd11e8/0
A     slow     -1330  1     0/001d00e8/0  e0fd11e8/0
A     slow     -1320  1     0/00190449/0  21190549/0
A     slow     -1310  1     0/00190449/0  21190549/0
A     slow     -1300  1     0/00190549/0  21190549/0
A     slow     -1290  1     0/00190549/0  21190549/0
A     slow     -1280  1     0/003a053e/0  de3a053e/0
A     slow     -1270  1     0/003a053e/0  de3a053e/0
A     slow     -1260  1     0/003a053e/0  de3a053e/0
A     slow     -1250  1     0/003a053e/0  de3a053e/0
A     slow     -1240  1     0/0005133f/0  1f05133f/0
A     slow     -1230  1     0/0005133f/0  1f05133f/0
A     slow     -1220  1     0/0005133f/0  1f05133f/0
A     slow     -1210  1     0/0005133f/0  1f05133f/0
A     slow     -1200  1     0/004d59b3/0  ea4dd9b3/0
A     slow     -1190  1     0/004d59b3/0  ea4dd9b3/0
A     slow     -1180  1     0/004d59b3/0  ea4dd9b3/0
A     slow     -1170  1     0/004d59b3/0  ea4dd9b3/0
A     slow     -1160  1     0/00eb315d/0  07eb315d/0
A     slow     -1150  1     0/00eb315d/0  07eb315d/0
A     slow     -1140  1     0/00eb315d/0  07eb315d/0
A     slow     -1130  1     0/00eb315d/0  07eb315d/0
A     slow     -1120  1     0/02fb4e1c/0  07fbce1c/0
A     slow     -1110  1     0/02fb4e1c/0  07fbce1c/0
A     slow     -1100  1     0/02fb4e1c/0  07fbce1c/0
A     slow     -1090  1     0/02fb4e1c/0  07fbce1c/0
A     slow     -1080  1     0/15b810d1/0  b5b810d1/1
A     slow     -1070  1     0/15b810d1/0  b5b810d1/1
A     slow     -1060  1     0/15b810d1/0  b5b810d1/1
A     slow     -1050  1     0/15b810d1/0  b5b810d1/1
A     slow     -1040  1     0/00680e5f/0  20680e5f/0
A     slow     -1030  1     0/00680e5f/0  20680e5f/0
A     slow     -1020  1     0/00680e5f/0  20680e5f/0
A     slow     -1010  1     0/00680e5f/0  20680e5f/0
A     slow     -1000  1     0/147666b1/0  3476e6b1/1
A     slow      -990  1     0/147666b1/0  3476e6b1/1
A     slow      -980  1     0/147666b1/0  3476e6b1/1
A     slow      -970  1     0/147666b1/0  3476e6b1/1
A     slow      -960  1     0/54b43016/0  f4b43016/0
A     slow      -950  1     0/54b43016/0  f4b43016/0
A     slow      -940  1     0/54b43016/0  f4b43016/0
A     slow      -930  1     0/54b43016/0  f4b43016/0
A     slow      -920  1     0/183a5cb4/0  183adcb4/0
A     slow      -910  1     0/183a5cb4/0  183adcb4/0
A     slow      -900  1     0/183a5cb4/0  183adcb4/0
A     slow      -890  1     0/183a5cb4/0  183adcb4/0
A     slow      -880  1     0/ccee2a68/0  ecee2a68/0
A     slow      -870  1     0/ccee2a68/0  ecee2a68/0
A     slow      -860  1     0/ccee2a68/0  ecee2a68/0
A     slow      -850  1     0/ccee2a68/0  ecee2a68/0
A     slow      -840  1     0/1d32e765/0  1d32e765/0
A     slow      -830  1     0/1d32e765/0  1d32e765/0
A     slow      -820  1     0/1d32e765/0  1d32e765/0
A     slow      -810  1     0/1d32e765/0  1d32e765/0
A     slow      -800  1     0/de3800ac/0  de3800ac/0
A     slow      -790  1     0/de3800ac/0  de3800ac/0
A     slow      -780  1     0/de3800ac/0  de3800ac/0
A     slow      -770  1     0/de3800ac/0  de3800ac/0
A     slow      -760  1     0/1e3f16de/0  1e3f16de/0
A     slow      -750  1     0/1e3f16de/0  1e3f16de/0
A     slow      -740  1     0/1e3f16de/0  1e3f16de/0
A     slow      -730  1     0/1e3f16de/0  1e3f16de/0
A     slow      -720  1     0/eb9fd6a5/0  eb9fd6a5/0
A     slow      -710  1     0/eb9fd6a5/0  eb9fd6a5/0
A     slow      -700  1     0/eb9fd6a5/0  eb9fd6a5/0
A     slow      -690  1     0/eb9fd6a5/0  eb9fd6a5/0
A     slow      -680  1     0/18b32258/0  18b32258/0
A     slow      -670  1     0/18b32258/0  18b32258/0
A     slow      -660  1     0/18b32258/0  18b32258/0
A     slow      -650  1     0/18b32258/0  18b32258/0
A     slow      -640  1     0/f413cff4/0  f413cff4/0
A     slow      -630  1     0/f413cff4/0  f413cff4/0
A     slow      -620  1     0/f413cff4/0  f413cff4/0
A     slow      -610  1     0/f413cff4/0  f413cff4/0
A     slow      -600  1     0/fcf532a2/0  fcf532a2/0
A     slow      -590  1     0/fcf532a2/0  fcf532a2/0
A     slow      -580  1     0/fcf532a2/0  fcf532a2/0
A     slow      -570  1     0/fcf532a2/0  fcf532a2/0
A     slow      -560  1     0/1240d52a/0  1240d52a/0
A     slow      -550  1     0/1240d52a/0  1240d52a/0
A     slow      -540  1     0/1240d52a/0  1240d52a/0
A     slow      -530  1     0/1240d52a/0  1240d52a/0
A     slow      -400  1     1/e9e8e148/0  e9e8e148/1
A     slow      -390  1     1/e9e8e148/0  e9e8e148/1
A     slow      -380  1     1/e9e8e148/0  e9e8e148/1
A     slow      -370  1     1/e9e8e148/0  e9e8e148/1
A     slow      -320  1     1/33bc19e9/0  33bc19e9/1
A     slow      -310  1     1/33bc19e9/0  33bc19e9/1
A     slow      -300  1     1/33bc19e9/0  33bc19e9/1
A     slow      -290  1     1/33bc19e9/0  33bc19e9/1
A     slow       240  1     1/e79c1e80/0  e79c1e80/1
A     slow       250  1     1/e79c1e80/0  e79c1e80/1
A     slow       260  1     1/e79c1e80/0  e79c1e80/1
A     slow       270  1     1/e79c1e80/0  e79c1e80/1
A     slow       320  1     1/f89ae061/0  f89ae061/1
A     slow       330  1     1/f89ae061/0  f89ae061/1
A     slow       340  1     1/f89ae061/0  f89ae061/1
A     slow       350  1     1/f89ae061/0  f89ae061/1
A     slow       840  1     1/35a21951/0  35a21951/1
A     slow       850  1     1/35a21951/0  35a21951/1
A     slow       860  1     1/35a21951/0  35a21951/1
A     slow       870  1     1/35a21951/0  35a21951/1
A     slow       920  1     1/b4e0f008/0  b4e0f008/1
A     slow       930  1     1/b4e0f008/0  b4e0f008/1
A     slow       940  1     1/b4e0f008/0  b4e0f008/1
A     slow       950  1     1/b4e0f008/0  b4e0f008/1
A     fast      -400  1     0/00000002/0  f027d23a/0
A     fast      -390  1     0/0000000a/0  1542278a/0
A     fast      -380  1     0/0000008a/0  1542278a/0
A     fast      -370  1     0/0000008a/0  1542278a/0
A     fast      -360  1     0/0000008a/0  1542278a/0
A     fast      -350  1     0/000000d7/0  f8d8cdd7/0
A     fast      -340  1     0/000000d7/0  f8d8cdd7/0
A     fast      -330  1     0/000000d7/0  f8d8cdd7/0
A     fast      -320  1     0/001800d7/0  f8d8cdd7/0
A     fast      -310  1     0/0075007c/0  f775317c/0
A     fast      -300  1     0/0075007c/0  f775317c/0
A     fast      -290  1     0/0075017c/0  f775317c/0
A     fast      -280  1     0/0075117c/0  f775317c/0
A     fast      -270  1     0/00065a13/0  1606da13/0
A     fast      -260  1     0/00065a13/0  1606da13/0
A     fast      -250  1     0/00065a13/0  1606da13/0
A     fast      -240  1     0/00065a13/0  1606da13/0
A     fast      -230  1     0/40fd11e8/0  e0fd11e8/0
A     fast      -220  1     0/40fd11e8/0  e0fd11e8/0
A     fast      -210  1     0/40fd11e8/0  e0fd11e8/0
A     fast      -200  1     0/40fd11e8/0  e0fd11e8/0
A     fast      -190  1     0/01190549/0  21190549/0
A     fast      -180  1     0/01190549/0  21190549/0
A     fast      -170  1     0/01190549/0  21190549/0
A     fast      -160  1     0/01190549/0  21190549/0
A     fast      -150  1     0/5e3a053e/0  de3a053e/0
A     fast      -140  1     0/de3a053e/0  de3a053e/0
A     fast      -130  1     0/de3a053e/0  de3a053e/0
A     fast      -120  1     0/de3a053e/0  de3a053e/0
A     fast      -110  1     0/1f05133f/0  1f05133f/0
A     fast      -100  1     0/1f05133f/0  1f05133f/0
A     fast       -90  1     0/1f05133f/0  1f05133f/0
A     fast       -80  1     0/1f05133f/0  1f05133f/0
A     fast       -70  1     0/ea4dd9b3/0  ea4dd9b3/0
A     fast       -60  1     0/ea4dd9b3/0  ea4dd9b3/0
A     fast       -50  1     0/ea4dd9b3/0  ea4dd9b3/0
A     fast       -40  1     0/ea4dd9b3/0  ea4dd9b3/0
A     fast       -30  1     0/07eb315d/0  07eb315d/0
A     fast        50  1     1/b5b810d1/0  b5b810d1/1
A     fast        60  1     1/b5b810d1/0  b5b810d1/1
A     fast        70  1     1/b5b810d1/0  b5b810d1/1
A     fast        80  1     1/b5b810d1/0  b5b810d1/1
A     fast       130  1     1/3476e6b1/0  3476e6b1/1
A     fast       140  1     1/3476e6b1/0  3476e6b1/1
A     fast       150  1     1/3476e6b1/0  3476e6b1/1
A     fast       160  1     1/3476e6b1/0  3476e6b1/1
B     slow     -2630  1     0/00100000/0  b3960a5d/0
B     slow     -2620  1     0/00100000/0  b3960a5d/0
B     slow     -2610  1     0/00100000/0  b3960a5d/0
B     slow     -2570  1     0/00000084/0  1dc4c88d/0
B     slow     -2560  1     0/00100084/0  fc703b95/0
B     slow     -2550  1     0/00100095/0  fc703b95/0
B     slow     -2540  1     0/00100095/0  fc703b95/0
B     slow     -2530  1     0/00100095/0  fc703b95/0
B     slow     -2520  1     0/0001008f/0  e8e5c78f/0
B     slow     -2510  1     0/0005008f/0  e8e5c78f/0
B     slow     -2500  1     0/0005008f/0  e8e5c78f/0
B     slow     -2490  1     0/0065008f/0  e8e5c78f/0
B     slow     -2480  1     0/006a005d/0  2f6a2f5d/0
B     slow     -2470  1     0/006a005d/0  2f6a2f5d/0
B     slow     -2460  1     0/006a005d/0  2f6a2f5d/0
B     slow     -2450  1     0/006a005d/0  2f6a2f5d/0
B     slow     -2440  1     0/00e300d0/0  bee3e0d0/0
B     slow     -2430  1     0/00e300d0/0  bee3e0d0/0
B     slow     -2420  1     0/00e300d0/0  bee3e0d0/0
B     slow     -2410  1     0/00e300d0/0  bee3e0d0/0
B     slow     -2400  1     0/005b00df/0  4b5b0bdf/0
B     slow     -2390  1     0/005b00df/0  4b5b0bdf/0
B     slow     -2380  1     0/005b00df/0  4b5b0bdf/0
B     slow     -2370  1     0/005b00df/0  4b5b0bdf/0
B     slow     -2360  1     0/002500d4/0  ca252ad4/0
B     slow     -2350  1     0/002500d4/0  ca252ad4/0
B     slow     -2340  1     0/002500d4/0  ca252ad4/0
B     slow     -2330  1     0/002500d4/0  ca252ad4/0
B     slow     -2320  1     0/00ad0054/0  1fadc954/0
B     slow     -2310  1     0/00ad0054/0  1fadc954/0
B     slow     -2300  1     0/00ad0154/0  1fadc954/0
B     slow     -2290  1     0/00ad0154/0  1fadc954/0
B     slow     -2280  1     0/00dd3b92/0  fadd3b92/0
B     slow     -2270  1     0/00dd3b92/0  fadd3b92/0
B     slow     -2260  1     0/00dd3b92/0  fadd3b92/0
B     slow     -2250  1     0/00dd3b92/0  fadd3b92/0
B     slow     -2240  1     0/0020071e/0  ea20c71e/0
B     slow     -2230  1     0/4020071e/0  ea20c71e/0
B     slow     -2220  1     0/4220071e/0  ea20c71e/0
B     slow     -2210  1     0/4220071e/0  ea20c71e/0
B     slow     -2200  1     0/03ff310c/0  03fff10c/1
B     slow     -2190  1     0/03ff310c/0  03fff10c/1
B     slow     -2180  1     0/03ff310c/0  03fff10c/1
B     slow     -2170  1     0/03ff310c/0  03fff10c/1
B     slow     -2160  1     0/472207be/0  e722c7be/0
B     slow     -2150  1     0/472207be/0  e722c7be/0
B     slow     -2140  1     0/472207be/0  e722c7be/0
B     slow     -2130  1     0/472207be/0  e722c7be/0
B     slow     -2120  1     0/45530f10/0  fd530f10/1
B     slow     -2110  1     0/45530f10/0  fd530f10/1
B     slow     -2100  1     0/45530f10/0  fd530f10/1
B     slow     -2090  1     0/45530f10/0  fd530f10/1
B     slow     -2080  1     0/437b086b/0  e37bc86b/0
B     slow     -2070  1     0/437b086b/0  e37bc86b/0
B     slow     -2060  1     0/437b486b/0  e37bc86b/0
B     slow     -2050  1     0/437b486b/0  e37bc86b/0
B     slow     -2040  1     0/03022c04/0  33022c04/0
B     slow     -2030  1     0/03022c04/0  33022c04/0
B     slow     -2020  1     0/03022c04/0  33022c04/0
B     slow     -2010  1     0/03022c04/0  33022c04/0
B     slow     -2000  1     0/83aee3ca/0  bbaee3ca/0
B     slow     -1990  1     0/83aee3ca/0  bbaee3ca/0
B     slow     -1980  1     0/83aee3ca/0  bbaee3ca/0
B     slow     -1970  1     0/83aee3ca/0  bbaee3ca/0
B     slow     -1960  1     0/4311e22e/0  4311e22e/0
B     slow     -1950  1     0/4311e22e/0  4311e22e/0
B     slow     -1940  1     0/4311e22e/0  4311e22e/0
B     slow     -1930  1     0/4311e22e/0  4311e22e/0
B     slow     -1920  1     0/c6212de4/0  ce212de4/0
B     slow     -1910  1     0/ce212de4/0  ce212de4/0
B     slow     -1900  1     0/ce212de4/0  ce212de4/0
B     slow     -1890  1     0/ce212de4/0  ce212de4/0
B     slow     -1880  1     0/1a9dc862/0  1a9dc862/0
B     slow     -1870  1     0/1a9dc862/0  1a9dc862/0
B     slow     -1860  1     0/1a9dc862/0  1a9dc862/0
B     slow     -1850  1     0/1a9dc862/0  1a9dc862/0
B     slow     -1840  1     0/fff23b7b/0  fff23b7b/0
B     slow     -1830  1     0/fff23b7b/0  fff23b7b/0
B     slow     -1820  1     0/fff23b7b/0  fff23b7b/0
B     slow     -1810  1     0/fff23b7b/0  fff23b7b/0
B     slow     -1800  1     0/e4cdc879/0  e4cdc879/0
B     slow     -1790  1     0/e4cdc879/0  e4cdc879/0
B     slow     -1780  1     0/e4cdc879/0  e4cdc879/0
B     slow     -1770  1     0/e4cdc879/0  e4cdc879/0
B     slow     -1760  1     0/4bd40c9c/0  4bd40c9c/0
B     slow     -1750  1     0/4bd40c9c/0  4bd40c9c/0
B     slow     -1740  1     0/4bd40c9c/0  4bd40c9c/0
B     slow     -1730  1     0/4bd40c9c/0  4bd40c9c/0
B     slow     -1720  1     0/b3dc08cb/0  b3dc08cb/0
B     slow     -1710  1     0/b3dc08cb/0  b3dc08cb/0
B     slow     -1700  1     0/b3dc08cb/0  b3dc08cb/0
B     slow     -1690  1     0/b3dc08cb/0  b3dc08cb/0
B     slow     -1680  1     0/4445e43f/0  4445e43f/0
B     slow     -1670  1     0/4445e43f/0  4445e43f/0
B     slow     -1660  1     0/4445e43f/0  4445e43f/0
B     slow     -1650  1     0/4445e43f/0  4445e43f/0
B     slow     -1640  1     0/ccc12cb5/0  ccc12cb5/0
B     slow     -1520  1     1/03aaf183/0  03aaf183/1
B     slow     -1510  1     1/03aaf183/0  03aaf183/1
B     slow     -1500  1     1/03aaf183/0  03aaf183/1
B     slow     -1490  1     1/03aaf183/0  03aaf183/1
B     slow     -1440  1     1/fcbc0ee0/0  fcbc0ee0/1
B     slow     -1430  1     1/fcbc0ee0/0  fcbc0ee0/1
B     slow     -1420  1     1/fcbc0ee0/0  fcbc0ee0/1
B     slow     -1410  1     1/fcbc0ee0/0  fcbc0ee0/1
B     slow      -880  1     1/0faa0564/0  0faa0564/1
B     slow      -870  1     1/0faa0564/0  0faa0564/1
B     slow      -860  1     1/0faa0564/0  0faa0564/1
B     slow      -850  1     1/0faa0564/0  0faa0564/1
B     slow      -800  1     1/f0a3fb7a/0  f0a3fb7a/1
B     slow      -790  1     1/f0a3fb7a/0  f0a3fb7a/1
B     slow      -780  1     1/f0a3fb7a/0  f0a3fb7a/1
B     slow      -770  1     1/f0a3fb7a/0  f0a3fb7a/1
B     slow      -200  1     1/103701e7/0  103701e7/1
B     slow      -190  1     1/103701e7/0  103701e7/1
B     slow      -180  1     1/103701e7/0  103701e7/1
B     slow      -170  1     1/103701e7/0  103701e7/1
B     slow      -120  1     1/f01fff5a/0  f01fff5a/1
B     slow      -110  1     1/f01fff5a/0  f01fff5a/1
B     slow      -100  1     1/f01fff5a/0  f01fff5a/1
B     slow       -90  1     1/f01fff5a/0  f01fff5a/1
B     fast      -830  1     0/00000084/0  1dc4c88d/0
B     fast      -820  1     0/00100095/0  fc703b95/0
B     fast      -810  1     0/00100095/0  fc703b95/0
B     fast      -800  1     0/00100095/0  fc703b95/0
B     fast      -790  1     0/00700095/0  fc703b95/0
B     fast      -780  1     0/00e5008f/0  e8e5c78f/0
B     fast      -770  1     0/00e5008f/0  e8e5c78f/0
B     fast      -760  1     0/00e5008f/0  e8e5c78f/0
B     fast      -750  1     0/00e5008f/0  e8e5c78f/0
B     fast      -740  1     0/006a005d/0  2f6a2f5d/0
B     fast      -730  1     0/006a005d/0  2f6a2f5d/0
B     fast      -720  1     0/006a015d/0  2f6a2f5d/0
B     fast      -710  1     0/006a2f5d/0  2f6a2f5d/0
B     fast      -700  1     0/00e320d0/0  bee3e0d0/0
B     fast      -690  1     0/04e320d0/0  bee3e0d0/0
B     fast      -680  1     0/06e320d0/0  bee3e0d0/0
B     fast      -670  1     0/06e320d0/0  bee3e0d0/0
B     fast      -660  1     0/435b0bdf/0  4b5b0bdf/0
B     fast      -650  1     0/435b0bdf/0  4b5b0bdf/0
B     fast      -640  1     0/435b0bdf/0  4b5b0bdf/0
B     fast      -630  1     0/435b0bdf/0  4b5b0bdf/0
B     fast      -620  1     0/42252ad4/0  ca252ad4/0
B     fast      -610  1     0/c2252ad4/0  ca252ad4/0
B     fast      -600  1     0/c2252ad4/0  ca252ad4/0
B     fast      -590  1     0/c2252ad4/0  ca252ad4/0
B     fast      -580  1     0/07adc954/0  1fadc954/0
B     fast      -570  1     0/1fadc954/0  1fadc954/0
B     fast      -560  1     0/1fadc954/0  1fadc954/0
B     fast      -550  1     0/1fadc954/0  1fadc954/0
B     fast      -540  1     0/fadd3b92/0  fadd3b92/0
B     fast      -530  1     0/fadd3b92/0  fadd3b92/0
B     fast      -520  1     0/fadd3b92/0  fadd3b92/0
B     fast      -510  1     0/fadd3b92/0  fadd3b92/0
B     fast      -500  1     0/ea20c71e/0  ea20c71e/0
B     fast      -490  1     0/ea20c71e/0  ea20c71e/0
B     fast      -480  1     0/ea20c71e/0  ea20c71e/0
B     fast      -460  1     1/03fff10c/0  03fff10c/1
B     fast      -450  1     1/03fff10c/0  03fff10c/1
B     fast      -440  1     1/03fff10c/0  03fff10c/1
B     fast      -430  1     1/03fff10c/0  03fff10c/1
B     fast      -380  1     1/fd530f10/0  fd530f10/1
B     fast      -370  1     1/fd530f10/0  fd530f10/1
B     fast      -360  1     1/fd530f10/0  fd530f10/1
B     fast      -350  1     1/fd530f10/0  fd530f10/1
B     fast       220  1     1/03aaf183/0  03aaf183/1
B     fast       230  1     1/03aaf183/0  03aaf183/1
B     fast       240  1     1/03aaf183/0  03aaf183/1
====  ======  ======  ====  ============  ============
