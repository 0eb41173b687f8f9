ECO stage on the routed database
================================

The third layout missed pclk setup at sign-off by 18 ps on one endpoint of the loop integrator,
and 15 nets broke the antenna rule after detailed routing. ``flow/eco.tcl`` (``make eco``) now
sits between the routed database and the final one: it extracts both corners with the kit's
rules at the sign-off wire factors (``flow/extract.tcl``: 1.12 and 0.88 times the nominal
capacitance), repairs setup by sizing and pin swaps only and hold with delay cells, legalises with
every untouched cell locked, routes, and then repairs antennas with diodes on the detailed wires,
up to three rounds. ``flow/eco_timing.tcl`` then measures the result in a session of its own.
All figures below come from runs at eight threads on the database that the clean checkout's
``make route`` made at commit 368f91a; stages up to routing are the same in every later commit.

Extraction against sign-off
---------------------------

On the routed database the flow's extraction read the same worst setup slack as sign-off's
``slack`` check, to the picosecond: -0.018 ns on the third layout (sign-off run ``full3``) and
-0.0267 ns on the ECO result of commit 256d8d4 (sign-off run ``clean1``, 3 endpoints). A
second extraction in the same OpenROAD session read setup 0.6 ns worse (-0.621 ns, 420
endpoints), as if the wire factor were applied twice; ``extract_routed`` now stops with an error
when it is called twice in a session, and was seen to do so.

First try: incremental detailed routing (commit 368f91a)
--------------------------------------------------------

Three pin swaps took the integrator path from -0.018 to +0.085 ns in the repair's view. Only the
five nets on the swapped pins lost their wires. The detailed router, started on a database that
already held wires, did not route incrementally: it took every net's guide and laid new wires
over the stored ones::

    [INFO DRT-0199]   Number of violations = 365268.
    Short                0  20898      3 219558   2746      2   1870

It stopped after three iterations on 862 broken nets (``checkConnectivity break``). An earlier
try on the third layout had stopped at once on DRT-1010 (a non-orthogonal wire that is not there)
at SRAM pins that lie off the routing tracks.

Second try: every signal net routed again (commit 256d8d4)
----------------------------------------------------------

The ECO now takes every signal wire away before its first detailed routing and routes the
block from the guides of the incremental global route; the antenna rounds after it reuse the
router's state and redo only what changed. Routing converged in seven iterations (11,786
markers in the first, none in the last), 17 nets broke the antenna rule, 23 diodes cleared them
all in one round, and the stage took 29 minutes.

Sign-off on it (run ``clean1``) showed two new faults:

- Setup: -0.0267 ns on 3 endpoints of the integrator, worse than before the ECO. The swaps'
  gain in the repair's view did not survive routing every net again.
- Routing: 9,261 Min_Area markers on Metal2, 488 on Metal3 and 111 on Metal4, 7 Metal2 spacing
  markers and one notch. The stage extracted parasitics after routing and before writing the
  database, and ``extract_parasitics`` drops the router's patches (sign-off's note: "no wire has
  a patch: extract_parasitics drops them").

Both are mended in the stage: the slack after the ECO is measured in ``flow/eco_timing.tcl``,
which writes no database, and the repair aims at a 0.15 ns setup margin instead of 0.05 ns.

Third try (commit 93a220a)
--------------------------

The repair found 83 pclk endpoints under the 0.15 ns margin and reached +0.177 ns in its view
with one cell sized up and five pin swaps. Routing every net again converged as before (11,809
markers in the first iteration, none in the sixth), 16 nets broke the antenna rule and one round
of diodes cleared them. From ``build/flow/eco/eco.txt``::

    routed           setup slow  -0.018 ns (1 below 0)  hold fast   0.064 ns (0 below 0)
    cells added or resized 1, cells changed 6
    antenna rounds 1, nets left over the ratio 0
    after ECO        setup slow   0.032 ns (0 below 0)  hold fast   0.064 ns (0 below 0)

So 0.145 ns of the repair's gain went in routing the block again, where the first try lost
0.11 ns: routing every net from the guides costs about a tenth of a nanosecond on this path. A
run of the same stage at six threads gave the same markers per iteration and the same slack.
``signoff run --only routing`` on that six-thread result passed (6 of 6 items, no Min_Area
marker). The stage took 35 minutes at eight threads.

Fourth try: only the touched nets routed again
----------------------------------------------

The router reads every wire of the database, and in its first three iterations it leaves alone
each net that already holds wires, so that an ECO can route the edited nets alone. We don't know
why the first try did not behave so, since its log went with the old build. This try differs from
it in one way that we know matters: ``extract_parasitics`` drops the router's patch wires from the
database it reads, so the stage now extracts in a session of its own (``flow/eco_extract.tcl``,
which writes the slow and fast SPEF) and the ECO session reads the SPEF back. After the repair,
only the nets on the pins of a changed cell lose their wires (their names go to
``rerouted_nets.txt``), and the incremental global route gives them new guides.

On the same routed database (clean checkout of 368f91a, six threads), the repair made the same
edits as in the third try, one cell sized up and five pin swaps, and 20 nets lost their wires.
From ``eco.log``::

    [INFO DRT-0199]   Number of violations = 198.
    Metal Spacing      147     29      0      0
    [INFO DRT-0199]   Number of violations = 172.        (iteration 2, last one in incremental mode)
    [INFO DRT-0199]   Number of violations = 1.          (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.          (iteration 4)

The 15 nets that broke the antenna rule on the routed database needed two rounds of diodes. From
``eco.txt``::

    routed           setup slow  -0.018 ns (1 below 0)  hold fast   0.064 ns (0 below 0)
    cells added or resized 1, cells changed 6
    nets rerouted 20
    antenna rounds 2, nets left over the ratio 0
    after ECO        setup slow   0.013 ns (0 below 0)  hold fast   0.066 ns (0 below 0)

=============================  ======================  =====================
                               Every net routed again  Touched nets only
=============================  ======================  =====================
Nets routed again              all signal nets         20, plus antenna nets
Markers, first iteration       11,809                  198
Setup after ECO, slow corner   +0.032 ns               +0.013 ns
Hold after ECO, fast corner    +0.064 ns               +0.066 ns
Stage time                     35 min (8 threads)      36 min (6 threads)
=============================  ======================  =====================

The wires of every untouched net now stay as they were, which is what a metal-only change on the
released block needs. The stage is not faster, because each detailed routing call spends about
three minutes on pin access and its optimisation passes still sweep the whole die, and the two
antenna rounds are two more calls. The slack is 19 ps lower than with the full reroute on this
endpoint (``integral[68]``), which the repair did not improve in either try. The rerouted nets
are short and the antenna diodes add little load, so we read the difference as the repair's
estimate of the touched nets, not the routing. We kept this stage.

On the release layout
---------------------

In run ``clean3`` (commit 675fff3, Kogge-Stone adders, eight threads) the routed database met
setup by +0.289 ns, above the repair's 0.15 ns margin, so the repair only sized one cell for a
hold endpoint on ``u_port_a.h3_valid``, and four nets lost their wires. The router's first
iteration still reported 150 markers (127 of them Metal1 spacing), all of which it cleared in the
fourth iteration, once it left the incremental mode in which it may not touch routed nets. The 20
nets that detailed routing had left over the antenna ratio needed three rounds of diodes (20, 2,
1, then 0 nets). From ``eco.txt``::

    routed           setup slow   0.289 ns (0 below 0)  hold fast   0.039 ns (0 below 0)
    cells added or resized 1, cells changed 2
    nets rerouted 4
    antenna rounds 3, nets left over the ratio 0
    after ECO        setup slow   0.299 ns (0 below 0)  hold fast   0.049 ns (0 below 0)

The stage took 30 minutes, most of it in the four detailed routing calls. Sign-off of that layout
found no routing, antenna or DRC marker (``runs/signoff_release.rst``).
