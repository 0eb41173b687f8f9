Sign-off of release 1.2
=======================

Release 1.2 is release 1.1's layout with the functional ECO of ``eco/eco2.patch`` and
``eco/eco2.changes`` (the run record Functional ECO of release 1.2). Run ``clean7`` is one ``make
signoff`` in a fresh clone of commit 438b540 with an empty build folder: release 1.0 from synthesis
to GDS, release 1.1's ECO on its final database, release 1.2's ECO on release 1.1's, then
``signoff run`` on every check of the three configurations side by side and the project's own
checks of all three layouts while the sign-offs ran. The clone sat beside the locked limits, so
the lock check compared them. Eight threads throughout.

================  ========  ======================================================  ======================
Run               Commit    What ran                                                Verdict
================  ========  ======================================================  ======================
``clean7``        438b540   ``make signoff`` from an empty build folder: three      VERDICT_CLEAN7
                            configurations at ``-j 4`` and OWN_COUNT own checks
``release12``     438b540   ``signoff run --release`` of each configuration on      VERDICT_RELEASE
                            the ``clean7`` build, beside the full runs
================  ========  ======================================================  ======================

Run ``clean7``
--------------

STAGE_TABLE

SUMMARY_TEXT

Worst paths
-----------

WORST_TABLE
