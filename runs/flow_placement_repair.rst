Placement repair: ties, scan_en and slew at the lower banks
===========================================================

The first global routing attempt on the placed and clock-tree database stalled in FastRoute on
one net::

    [WARNING GRT-0281] Net net14516 has a large fanout of 4120 terminals.

That net is scan_en behind its port buffer, reaching every scan flop's SCE. Both SDCs hold
scan_en by case analysis, and ``repair_design`` leaves a constant net alone, so the fanout limit
of 8 was never enforced on it. A look at the placed database for the routing stall found two more
faults:

* The ties that ``repair_tie_fanout`` placed at the floorplan beside the lower banks' pins sat in
  the soft blockage over the mid channel, and global placement pulled them out of it, up to
  1,535 um from the pin they hold (median 45.7 um).
* The write data of the lower banks had slews up to 2.83 ns against the pins' 0.6 ns limit. The
  place script ran ``repair_design`` in a fresh session before ``estimate_parasitics``, so it saw
  no wire load, and ``improve_placement`` at the end swapped ties and buffers far from their nets
  to shorten the total wire length.

The place script now re-runs ``repair_tie_fanout`` after stitching, releases the case analysis on
scan_mode and scan_en while ``repair_design`` runs, estimates parasitics first, repairs with 20%
slew and capacitance margins, and no longer calls ``improve_placement``.

=============================  =================  ===============  ===============
Placed database                scan_en fanout     tie to load      worst slew at a bank pin
=============================  =================  ===============  ===============
before                         4,120              1,535 um         2.83 ns
ties and scan_en repaired      3                  48 um            2.30 ns
and parasitics before repair   3                  48 um            0.73 ns
and 20% margins                3                  48 um            0.60 ns (none over)
=============================  =================  ===============  ===============

One capacitance miss remains at ``u_bank_s1_odd.u_macro/B_DOUT[9]`` (0.07 pF against 0.06 pF),
which the later stages repair again. The flow does not yet stop on slew, capacitance or fanout
misses; sign-off's electrical check judges them on the final layout.
