Top grid with a halo around the tiles
=====================================

Run top-09 tries the fix for run top-08's router markers at the grid stage and carries it through global route,
in a build folder of its own that took the top's synthesis, floorplan, macros and taps from runs top-06 and
top-07's clone. The only change is in ``flow/scripts/top_grid.tcl``: the tiles' macro grid gets a 1 um halo
(``define_pdn_grid -name tiles ... -halo {1.0 1.0 1.0 1.0}``), inside which the hub's and channels' M5 and M6
straps are not drawn. The stages ran with 4 threads; run top-07's global route ran with 12.

Tile pins against the grid
--------------------------

A measurement on the grid database (an openroad script of this run, not part of the flow) counts the tile pins with
a grid shape of the pin's own layer within 1 um outside the pin, and 0.1 um to either side of it:

.. table::

   ======== ========= ================================== ==============================
   Layer    Pins      Blocked, grid of runs top-06 to 08  Blocked, grid with the halo
   ======== ========= ================================== ==============================
   M4       864       0                                  0
   M5       12,608    514                                0
   M6       872       42                                 0
   ======== ========= ================================== ==============================

The M5 pins are the leaf ports on the tiles' long edges, which the channels' M5 straps met; the M6 pins are on the
edges that face the hub, in line with the hub's M6 straps. The 42 blocked M6 pins match the 42 M6 markers of
run top-08's router (25 shorts, 9 spacing and 8 end-of-line keep-out markers on M6).

With the halo, the grid check of the stage finds every VDD and VSS shape connected. The M1 rails are the same 1,253
as before, since no row comes closer than 2.0 um to a tile, and the bump feed points written from the grid
(``make signoff/ran_top.bumps.toml``) are the same as before.

Placement, tree and global route
--------------------------------

Placement and the tree read as in run top-06, since the grid is not a placement input: +55.6 ps of setup and
-26.1 ps of fast hold placed with ideal clocks, +9.2 and -0.6 ps after the tree stage, 48,844 cells.

.. table::

   ================================== ============ =========== ============ =========== ==============
   Global route                       Slow setup   Slow hold   Fast setup   Fast hold   Usage
   ================================== ============ =========== ============ =========== ==============
   run top-07, before repair          -119.3       -4.2        +276.2       -20.5       20.07%
   run top-07, after repair           -7.3         -29.2       +276.2       -28.8
   run top-09, before repair          -83.8        -2.4        +275.1       -19.7       19.99%
   run top-09, after repair           -3.7         -22.2       +275.5       -22.4
   ================================== ============ =========== ============ =========== ==============

No overflow on any layer, and the routing resources grew from 3,600,991 to 3,613,549 with the straps that the halo
leaves out. The setup repair added 93 buffers and resized 297 cells (48,937 cells).

The run stopped at global route: the detailed route, the timing ECO and sign-off of this grid are not run, so
its router markers are not yet known. The grid stage of the flow now has the halo.
