Memory of the sign-off runs
===========================

Run ``clean7``'s ``make signoff`` lost its full sign-off of ``difrx-eco1`` to the kernel's
out-of-memory killer when three full sign-offs, two release runs and the own checks shared the
machine's 47 GiB. We measured each job's peak so that ``make signoff`` can start no more at once
than the machine holds.

Method
------

``scripts/mem_sample.py`` runs a command and reads ``/proc`` every 2 s. It sums the resident size
of every process below the command, in total and by label: a sign-off check is labelled by the
folder of its out directory that its command line or working folder names, and an own check by the
make target that ``make own-checks`` started for it. The signoff process itself reads as
``other``. Summed resident sizes count a shared page once a process, so they read high, never low.
A check that ends between two samples is not seen, which leaves out a few own checks of under 2 s
(``fourstate`` and its twins, ``capture-latency-bad``, ``reset-path-case``).

==================  ========  ================================================================
Run                 Commit    What ran, under ``mem_sample.py``
==================  ========  ================================================================
``mem-eco2``        7fc7c3f   ``signoff run signoff/difrx_eco2.toml -j 4`` on the build folder of
                              run ``clean7`` (release 1.2), beside the own checks and the ECO
                              of release 1.3; SIGNOFF PASS, 31 checks
``mem-own``         7fc7c3f   ``make own-checks``, the 26 own checks of releases 1.0 to 1.2
``eco3-dev``        55dabf4   ``signoff run signoff/difrx_eco3.toml -j 4 --record``; SIGNOFF PASS,
                              30 checks
``own-all``         55dabf4   ``make own-checks``, all 38 own checks, releases 1.0 to 1.3
``release-eco3``    e6d39b8   ``signoff run signoff/difrx_eco3.toml --release -j 4`` after
                              ``eco3-dev``; SIGNOFF PASS, 31 checks
``eco1-full``       55dabf4   ``signoff run signoff/difrx_eco1.toml -j 4`` on run ``clean7``'s
                              build folder (release 1.1); SIGNOFF PASS, 31 checks
==================  ========  ================================================================

A full sign-off
---------------

Peaks of the checks in GiB, with the minutes from the run's start in which each was seen, at
``-j 4``. The checks that the plan named first lead the table:

==============  ==========  ===========  ==========  ===========
Check           ``mem-eco2``             ``eco3-dev``
--------------  -----------------------  -----------------------
\               Peak        Minutes      Peak        Minutes
==============  ==========  ===========  ==========  ===========
drc             8.0         9 to 96      8.7         8 to 85
lvs             1.1         9 to 16      1.1         19 to 25
gatesim         1.3         0 to 37      1.4         0 to 60
mutants         0.7         0 to 67      0.7         0 to 68
ir              1.0         21 to 23     1.0         33 to 60
rtl             0.2         0 to 60      0.2         0 to 59
routing         2.9         2 to 9       2.9         0 to 8
timing          2.4         0 to 8       2.3         0 to 10
activity        1.4         2 to 6       1.5         2 to 8
power           0.7         1 to 20      0.7         0 to 9
signoff itself  5.4         0 to 96      5.5         0 to 85
whole run       12.8        97 minutes   13.8        86 minutes
==============  ==========  ===========  ==========  ===========

The DRC check runs the kit's decks four at a time, one KLayout process of 1.6 to 2.4 GiB each, and
its longest extra deck ends the run. The signoff process holds 5.4 GiB from its first minutes to
its end. By ten-minute windows the whole run of ``eco3-dev`` peaked at 8.8, 12.4, 13.8, 12.8,
11.9, 11.3, 10.2, 9.7 and 8.4 GiB, so a full sign-off holds about 12 GiB for most of its first
hour. Run ``eco1-full`` of release 1.1 peaked at 12.9 GiB (DRC 8.0, the signoff process 5.3) and
took 96 minutes.

A release run
-------------

The release bars leave the kit's extra DRC decks out, so the DRC check runs the main and well decks
only. Run ``release-eco3`` took 32 minutes and peaked at 9.9 GiB, 5.4 of them the signoff process
and 3.9 the DRC decks, and by ten-minute windows at 8.7, 9.9, 7.6 and 5.3 GiB.

The own checks
--------------

``make own-checks`` runs one check at a time. In run ``own-all`` all 38 passed in 61 minutes,
and the whole run peaked at 3.7 GiB:

===================================================  ==========  ==========
Checks                                               Peak (GiB)  Minutes
===================================================  ==========  ==========
``gate-delay-release11``, ``-release12``,            3.7         7 to 17
``gate-delay-ctrl-release12`` (eight simulations)
``clock-report`` and its twins of each release       2.3 to 2.4  1 each
``reset-report`` of each release                     1.4 to 1.5  1 each
``gate-delay-ctrl-bad``                              1.1         7
every other own check                                up to 0.8   1 or 2
===================================================  ==========  ==========

The builds
----------

The flow's stages and the ECOs were not sampled. The router prints its own peak, and the largest
was 4.4 GiB (release 1.0's timing ECO); detailed routing peaked at 3.8 GiB and the three ECOs at 3.4
to 3.6 GiB.

The schedule
------------

``scripts/signoff_jobs.txt`` gives each job of ``make signoff`` a peak rounded up from these
figures: 14 GiB for a full sign-off, 11 GiB for a release run, 6 GiB for a build, and 5 GiB for
the own checks. ``scripts/signoff_schedule.py`` starts a job once the jobs it waits for have passed and its
peak fits in what the running jobs leave of 40 GiB, and it samples every job as ``mem_sample.py``
does. Two full sign-offs with a release run, a build or the own checks fit. A third full
sign-off does not, so ``make signoff`` never runs more than two at once. It writes the planned and measured peak
of each job, its start and end, and the machine's used memory into
``build/signoff/schedule/schedule.txt``.

With the run times above (release 1.0 to GDS in 72 minutes, the three ECOs in 15, 15 and 21, a full
sign-off in about 90 minutes, a release run in about 35 and the own checks in 61), the schedule
takes about five hours. A third full sign-off at once would save more, but three peaks sum to
42 GiB.

Measured in run ``clean9``
--------------------------

Run ``clean9`` (commit 30f5ec5, the run record Sign-off of release 1.3) is the first ``make
signoff`` with this schedule. Each job stayed under its planned peak: the builds at 3.3 to 4.1
GiB against 6, the full sign-offs at 12.5 to 13.1 against 14, the release runs at 8.4 to 10.2
against 11 and the own checks at 3.7 against 5. The machine's used memory peaked at 30.7 GiB over
the 0.4 GiB in use at the start, and no job was killed. At most two full sign-offs ran at once, as
planned. The run took 2 hours 18 minutes, not the five hours estimated above, because every stage
and check ran two to three times faster on that machine, at the same thread counts.

Not measured
------------

The release runs' planned peak of 11 GiB comes from one configuration; run ``clean9`` measured all
four below it. The flow's stages and the ECOs were sampled only as whole jobs by the schedule, not
stage by stage.
