Tile with its scan chains stitched by clock-gate branch
=======================================================

Run tile-10 rebuilt the tile from the global placement of run tile-09 with the stitch stage of commit 6ab6bd9,
which orders each chain one clock-gate branch at a time, and took it through routing, the threshold-voltage ECO and
sign-off (``signoff run signoff/ran_tile.toml -j 6`` in a clone of commit 99fb622 whose build folder held this run).
It used 4 threads for placement and 6 for the clock tree and routing.

Cause
-----

In run tile-09 the chains ran through placement bands, so 3,831 of the 5,773 scan hops joined flip-flops on
different clock-gate branches. After the tree each such hop sees the skew between two branches, and hold repair
put 2,578 buffers in at the tree stage and 539 more at global route, most of them on scan inputs. The tile had
27,606 cells routed against 21,609 synthesized.

Result
------

The stitch stage reported 60 hops between branches over the 8 chains (2 to 10 a chain), with 722 or 723 flip-flops
a chain. Hold repair inserted 459 buffers at the tree and 174 at global route, both at a 5 ps margin.

.. table::

   ================================= ====================== ======================
   Figure                            tile-10                tile-09
   ================================= ====================== ======================
   hold buffers, tree + global route 459 + 174              2,578 + 539
   cells placed and routed           25,128                 27,606
   routed utilization                65.6%                  68.4%
   setup, func, SS                   +10.8 ps               +11.5 ps
   setup, func, TT / FF              +132.8 / +194.9 ps
   hold, func, SS / TT / FF          +7.4 / +9.1 / +5.7 ps  +14.4 / n/a / +0.6 ps
   setup, shift, SS                  +5,419 ps              +5,439 ps
   port-register skew                24.4 ps                20.7 ps
   power at the workload             9.47 mW                9.52 mW
   IR drop                           0.34%                  0.33%
   wire length                       210,855 um             190,398 um
   detailed route                    80 minutes, 6 threads  68 minutes, 8 threads
   ================================= ====================== ======================

The router's passes ended with 16,894, 4,300, 3,778, 546, 135, 29, 2, 2 and 0 markers. The threshold-voltage ECO
reported +12.8 ps setup and +5.0 ps hold by its own timing (hold margin 8 ps), and swapped 722 cells.

Sign-off: every check passed except ``record``, which compares the figures with ``runs/signoff.csv`` and failed on
the cell area (4,116.3 against 4,294 um2) and the wire length (210,855 against 190,398 um), both changed by this
run. Lock was not applicable, since the clone stands outside the project's folder. The worst slew is 302.4 ps at
``scan_out_buffer5/A`` against 320 ps.

What failed
-----------

The scan wires grew. The stage ordered a branch's flip-flops by their position along the U alone, so a chain
zig-zagged across its half of the strip: 29,500 um of scan wire against 7,200 um in run tile-09, which shows in
the wire length and in the slow ``scan_out`` net. A design review of the change found the same, and also that a
branch with flip-flops on both halves of the U was ordered by the mean of their positions, which put it near the
U's far end. Commits bcea2e5 and 64ebc3a walk each branch from the flip-flop nearest to the last one and order the
branches by their centroids: 16,000 um of scan wire on the same placement. Run tile-11 is the tile with that
stage.
