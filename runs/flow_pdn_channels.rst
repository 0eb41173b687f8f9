Power grid: Metal5 straps only over the banks
=============================================

The first grid script put horizontal Metal5 straps across the whole core, as well as over the
SRAM banks, and connected them to the upright TopMetal1 straps. The trial top (the real port list,
eight banks and about 7,600 cells) stopped in ``pdngen``::

    [WARNING PDN-0178] Remaining channel (3096.0000, 109.4000) - (3173.7600, 124.9600) on Metal1 for nets: VDD
    ... 157 such channels, all in the side gaps and column gaps beside the banks
    [ERROR PDN-0179] Unable to repair all channels.

The Metal5 core straps are cut around each bank and its halo, and pdngen then looks for a channel
repair between the Metal1 rails and the next strap layer of the grid, which is Metal5. Both run
east to west, so no repair strap can connect them. Two trials settled it: without the macro grid
the failure stays, and without the Metal5 core straps the grid builds in 2.5 s.

The cell grid is now Metal1 rails under TopMetal1 straps (2.2 um every 75.6 um) with stacked vias,
and Metal5 straps (2.2 um every 25.2 um) are laid only in the macro grids, where they cross the
banks' Metal4 supply pins and join the TopMetal1 straps above. Metal5 straps across the cell rows
would feed no rail anyway, and leaving them out keeps Metal5 free for signals in the logic band.

=================================  ===============  ==============
Grid                               pdngen            Time
=================================  ===============  ==============
Metal5 in core and macro grids     PDN-0179          80 s, failed
Metal5 in macro grids only         clean             2.5 s
=================================  ===============  ==============

``check_power_grid`` runs after placement, because unplaced cells (and ties that
``repair_tie_fanout`` leaves off the rows) are reported as unconnected at the grid stage. Static IR
drop is not measured yet.
