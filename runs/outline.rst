Outline from the synthesised area
=================================

The floorplan script sizes the core from the standard-cell area of the netlist it reads, so that
standard cells and macros fill 53% of it, and makes the die twice as wide as it is high. From the
synthesis of commit 8b438d8 (``FARROW_ORDER`` = 2, Booth multipliers):

==================================  ==========================
Figure                              Value
==================================  ==========================
cell area at the floorplan          531,227 um2
eight SRAM macros                   2,113,338 um2
core, 53% utilization               3,173.76 x 1,572.48 um
die, 2:1                            3,204.48 x 1,602.72 um
utilization at the floorplan        52.99%
==================================  ==========================

The core edges are rounded to the cell rows and sites, and the die adds a margin of 15.36 um
left and right and 15.12 um top and bottom for the pin and ring space. The routed layout holds
about 616,000 um2 of standard cells once the clock trees, hold cells and repair buffers are in.
These are the figures for the outline to join the limits.
