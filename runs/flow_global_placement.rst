Global placement: timing-driven only, in its own session
========================================================

The first placement of the full RTL (``FARROW_ORDER`` = 3, 46,020 logic cells, 4,201 flops) ran
global placement with both timing-driven and routability-driven modes. The routability loop
reverted twice and the run then diverged near the end::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.061914, HPWL increase: 27.0941%.
    [WARNING GPL-0999] Revert to iter:  926 overflow: 0.188 HPWL: 2023258500
    [INFO GPL-1012] Total routability artificial inflation: 82.99 (+0.01%)

Before that the routability loop had given up (``GPL-0089 ... could not reach target``, minimum
weighted congestion 1.0515). The placement was kept at an overflow of 0.188 instead of the 0.10
target, and the routability mode had inflated almost nothing (0.01%), so it cost time without any
effect. The same database
placed with the timing-driven mode alone converged at iteration 466 with no divergence.

The first script also called ``estimate_parasitics -placement`` in the same session right after a
timing-driven ``global_placement``, which stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. Global placement now runs in its own session (``flow/global_place.tcl``) and writes
``global.odb``, and stitching and repair start from that database in a fresh session.

=========================  ===========  ==========  ========  ======
Global placement           Iterations   Overflow    Time      Result
=========================  ===========  ==========  ========  ======
timing and routability     about 970    0.188       4.3 min   diverged, reverted
timing only                466          0.10        3.3 min   converged
=========================  ===========  ==========  ========  ======

``GPL_ROUTABILITY_DRIVEN`` is 0 in ``flow/config.mk``. Congestion is not judged until global
routing runs, so whether the routability mode is needed there stays open.
