Power of release 1.3 and of release 2.0
=======================================

Release 1.3 spends most of its power on the read side of the jitter buffers: every valid output
sample read four bank words. Release 2.0 keeps each stream's last window in a store in its port
and reads only the words that are new to it (DIFRX specification, Output port and Release 2.0).
This record gives sign-off's power figures of both, on the bench's workload at the typical corner.

Runs
----

``release13-rebuild``
    Release 1.3 built from its own commit 30f5ec5 in a fresh clone with an empty build folder
    (``make eco3-gds``, releases 1.0 to 1.3, 110 minutes beside other work), then
    ``signoff run signoff/difrx_eco3.toml --only power`` of that commit. The DEFs and netlists have
    the SHA-256 sums that run ``clean9`` recorded. The GDS differs from ``clean9``'s only in its
    244 time stamps, all of which hold the write time: with them set to 2026-12-22 09:24:00, the
    end of ``clean9``'s release 1.3 ECO, it has ``clean9``'s sum (``make release-1.3-sums``).
``r20-layout1``
    The head at commit 993095e (window store, before the lapping guard of commit 1b7c029) through
    the flow to GDS with no spare cells, then ``signoff run signoff/difrx.toml --only
    power,gatesim,slack``. The bench passed on the final netlist (gatesim, 24 of 24 items).

Power by part
-------------

==========================  =====================  ===============  ========
Part (mW)                   ``release13-rebuild``  ``r20-layout1``  Change
==========================  =====================  ===============  ========
``power_mw``                58.359                 40.694           -17.665
``macro_power_mw``          21.043                 3.028            -18.015
``clock_power_mw``          11.281                 12.180           +0.899
``sequential_power_mw``     16.968                 15.897           -1.071
``combinational_power_mw``  9.068                  9.590            +0.522
``internal_power_mw``       46.392                 28.246           -18.146
``switching_power_mw``      11.953                 12.434           +0.481
``leakage_power_mw``        0.014                  0.014            0
==========================  =====================  ===============  ========

Release 1.3's figure equals run ``clean9``'s 58.36 mW. Release 2.0's first layout is 30.3% below
it, against the goal of 20%. The clock tree grows by 0.9 mW with the 512 entries and their 16
clock gates, and the sequential part falls by 1.1 mW, since the entries clock only when a word
arrives while the 192 registers of the old window and first words clocked at every edge.

Banks
-----

Reads and writes are counted by ``make bank-reads`` and ``make bank-reads-before`` (the project's
probe on the workload run), power per bank is from sign-off's ``power/instances.tsv``.

==================  ======  =====  =====  ==========  ==========
Bank                Writes  Reads  Reads  Power (mW)  Power (mW)
                            1.3    2.0    1.3         2.0
==================  ======  =====  =====  ==========  ==========
``u_bank_s0_even``  1,504   5,415  1,359  2.681       0.386
``u_bank_s0_odd``   1,504   5,415  1,358  2.677       0.385
``u_bank_s1_even``  1,472   5,382  1,351  2.644       0.378
``u_bank_s1_odd``   1,472   5,382  1,351  2.640       0.378
``u_bank_s2_even``  1,472   5,350  1,343  2.615       0.377
``u_bank_s2_odd``   1,472   5,350  1,342  2.614       0.376
``u_bank_s3_even``  1,472   5,319  1,335  2.586       0.375
``u_bank_s3_odd``   1,472   5,319  1,334  2.586       0.374
==================  ======  =====  =====  ==========  ==========

Per valid output sample the ports read 4.006 words before (42,932 reads for 10,718 samples) and
1.005 after (10,773). The reads above one come from full reads after loads and port resets.

Sign-off's macro figure is lower than the access counts give. Counted at the Liberty's 48.3 pJ a
read and 58.9 pJ a write over the run's 97.1 us, the banks would take 28.5 mW before and 12.5 mW
after, a saving of 16.0 mW. The power tool weighs each of the clock pin's internal-power
conditions (``B_MEN & B_REN``, ``A_MEN & A_WEN``) by the product of the pins' own probabilities,
which is lower than the true probability when both pins carry the same net, and more so the rarer
the access. Both ways the store saves 16 to 18 mW, as the plan estimated. The goal is judged on
sign-off's figure.

Timing of the first layout
--------------------------

The flow's last report gave setup +0.482 ns at the slow corner and hold +0.050 ns at the fast
corner. Sign-off's ``slack`` found setup met everywhere (+0.482 ns) and one hold miss in ``shift``
at the fast corner, -0.007 ns on four endpoints of ``u_port_a.u_wcount_sync`` (``d[1]`` to
``meta[1]``), the synchroniser that held release 1.3's worst shift hold, +0.079 ns. The flow's
ECO stage repairs hold in ``func`` only, so shift-mode hold on a synchroniser's first stage is left
to its margin.

========================  =================  ===============
Figure                    ``clean9`` (1.3)   ``r20-layout1``
========================  =================  ===============
logic cells (synthesis)   33,283             34,577
utilization at floorplan  53.39%             53.89%
setup, slow               +0.291 ns          +0.482 ns
hold, worst mode          +0.079 ns          -0.007 ns
power on the workload     58.36 mW           40.694 mW
========================  =================  ===============

Not run on ``r20-layout1``: the other sign-off checks and the own checks. It has no spare cells,
and its RTL lacks the lapping guard, so it is not the layout that release 2.0 is signed off on.

Signed-off layout (``r20-signoff``)
-----------------------------------

Sign-off run ``r20-signoff`` on run ``r20-layout4``'s final database (the mends, the lapping guard,
159 spare groups) gave 40.788 mW, 30.1% below release 1.3 and within the goal of 46.6 mW. Its
parts, beside the first layout's:

==========================  ===============  ================
Part (mW)                   ``r20-layout1``  ``r20-signoff``
==========================  ===============  ================
``power_mw``                40.694           40.788
``macro_power_mw``          3.028            3.028
``clock_power_mw``          12.180           12.124
``sequential_power_mw``     15.897           15.855
``combinational_power_mw``  9.590            9.780
``internal_power_mw``       28.246           28.150
``switching_power_mw``      12.434           12.623
``leakage_power_mw``        0.014            0.015
==========================  ===============  ================

The mends add 0.19 mW of combinational power, and the spares, which never toggle, add leakage
alone. The per-instance file of this run was not split by bank again.
