Tile with hold and slew margins
===============================

Run tile-12 is the tile of this commit's flow: chains stitched by clock-gate branch (commit 64ebc3a), leaf inputs
closed 50 ps early, the global route's hold repair at 10 ps (commit 40c1993) and placement repair keeping 20% of the
slew limit (commit 6794391). It started from run tile-09's global placement, since synthesis, floorplan and global
placement are unchanged, and used 4 threads for placement and 10 for the clock tree and routing. It was signed off
with ``signoff run signoff/ran_tile.toml`` in a clone of commit a1922e8 whose build folder held this run, once as
is and once with ``--record``.

Result
------

Placement repair inserted 2,085 buffers in 420 nets (1,527 in 353 in run tile-11). Hold repair put 519 buffers in at
the tree and 68 at global route, which left +4.6 ps of setup and +4.9 ps of hold after the repair. The router's
passes ended with 16,456, 4,012, 3,492, 405, 55, 24, 20, 14, 14 and 0 markers in 54.7 minutes. The
threshold-voltage ECO reported +9.5 ps setup (leaf inputs timed 50 ps late) and +6.5 ps hold, with 203 swaps.

.. table::

   ================================= ====================== ======================
   Figure                            tile-12                tile-11
   ================================= ====================== ======================
   setup, func, SS / TT / FF         +12.9 / +142.2 /       +14.7 ps at SS
                                     +213.4 ps
   hold, func, SS / TT / FF          +19.1 / +13.6 / +6.6   -1.0 ps at FF
                                     ps
   setup, shift, SS                  +5,464 ps
   leaf inputs, setup SS / hold FF   +61.0 / +6.5 ps        +62.6 / -0.9 ps
   leaf outputs, setup SS / hold FF  +346.4 / +29.9 ps      +338.8 / +32.3 ps
   worst slew                        278.2 ps, none over    402.6 ps, 3 pins over
   clock slew, port-register skew    28.4 ps, 31.1 ps       25.0 ps, 20.9 ps
   cells placed and routed           26,480                 25,106
   routed utilization                69.2%                  65.5%
   wire length                       198,762 um             195,970 um
   power at the workload             9.51 mW                9.44 mW
   IR drop                           0.28%                  0.32%
   ================================= ====================== ======================

The leaf figures come from OpenSTA on the final database and SPEF with the sign-off SDC (400 ps).

Sign-off: every check passed except ``record``, which found the wire length 4.4% above ``runs/signoff.csv`` (run
tile-09's figures). The run with ``--record`` renewed the file. Line and branch coverage and both mutant scores
are 100%.

The buffers of the slew margin raised the routed utilization to 69.2% against 68.4% in run tile-09, and the cells
to 26,480 against 27,606 there, where hold buffers made most of the difference.
