Global routing: first pass
==========================

The route stage runs pin access, FastRoute with the layer adjustment of 0.3 that the cells'
track grid allows, then repairs on the routed parasitics (electrical, setup, hold at both corners)
and routes what moved. On the database with the repaired placement and the pin-buffered trees it
finished in 14 minutes, 4 of them in pin access, and ended without overflow. FastRoute stops with
an error when congestion remains; the run printed no usage table because it lacked ``-verbose``,
which the script now passes.

Setup on pclk got worse with routed parasitics than with the placement estimate, and repair only
took back half of it::

    Iter | Removed | Resized | Inserted | ... |    WNS   |  StTNS  |  EnTNS  | Viol | Worst
      0* |       0 |       0 |        0 | ... |   -1.080 |   -29.0 |  -337.8 |  422 | u_recovery.integral[58]/D
   final |       1 |      87 |      122 | ... |   -0.494 |    -9.2 |  -102.4 |  407 | u_recovery.integral[14]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 55 hold buffers.

==============================  ==========  ==========  ============
Stage                           pclk WNS    Violators   Hold buffers
==============================  ==========  ==========  ============
placement, estimate             +0.045 ns   0
clock trees, estimate           -0.038 ns   8           249 + 100
global route, after repair      -0.494 ns   407         55
==============================  ==========  ==========  ============

The worst paths end in the recovery unit's loop integrator, in the pclk domain. They are next
for the timing work, together with the pclk insertion from the clock tree run. The first
detailed route attempt stopped at its first command (``-bottom_routing_layer`` is no longer
accepted, DRT-0509); the layers now come from ``set_routing_layers`` alone.
