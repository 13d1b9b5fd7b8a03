Uninterrupted make signoff from an empty clone: run signoff-03
==============================================================

Run signoff-03 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a4f51b5, with an empty
build folder, on this 15-core machine with 47 GB, started at 18:08 and left alone. Nothing was marked up to date and
no stage was run by hand. Commit a4f51b5 carries the changes that run top-17 made after run signoff-01: the tile's
and the top's timing views with their setup and hold values timed again with the derates and without input
drivers, the fast views' clock-to-output tables at the earliest arrivals, flat timing read with the hand-off
constraints, and the tile flow's 25 ps hold margin on its leaf control inputs.

An earlier attempt, run signoff-02, ran the same command on commit 3fed39a (which differs from a4f51b5 only in the
top's view scripts) and was ended in the top's detailed route when its machine stopped. Its tile part gave the
same figures as this run's, to the last digit shown below, and its top had reached the same figures after the
global route's repair (setup +5.3 ps at SS, hold +7.5 ps at FF by the top's own timing, 3,426 hold buffers).

State of this record
--------------------

At the commit that adds this record the run had finished its tile part and was in the top's detailed route; the
top's part is added to this record when the run ends.

Timeline
--------

From the logs' times (start 18:08):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - tile, synthesis to detailed placement and placed views (11 threads)
     - 18:13
     - 5
   * - top, synthesis to detailed placement on the placed tile's views (4 threads, beside the tile)
     - 18:30
     - 22
   * - tile, clock tree and global route
     - 18:18
     - 5
   * - tile, detailed route (0 violations after 8 iterations, from 16,240 after the first)
     - 19:32
     - 74
   * - tile, extraction, threshold-voltage ECO, finish, views and hand-off constraints
     - 19:46
     - 14
   * - top, clock tree on the routed tile's views (15 threads)
     - 19:54
     - 8
   * - top, global route with repairs
     - 20:01
     - 7
   * - tile sign-off (2 threads, beside the top's tree and routing)
     - 20:18
     - 30

The tile's detailed route took 74 minutes here against 53 in run signoff-01 and 55 in run signoff-02, with the
same eight iterations; the machine was replaced between the runs.

Tile results
------------

The tile's hold repair inserted 93 buffers after the clock tree and 135 after global route; the detailed route
ended at 0 violations. ``signoff run`` on the tile (``build/signoff/ran_tile/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ran_tile
   * - verdict
     - SIGNOFF PASS (27 passed)
   * - setup, SS / TT / FF (ps)
     - +10.7 / +143.9 / +213.3
   * - hold, SS / TT / FF (ps)
     - +27.3 / +15.2 / +8.1
   * - shift setup, SS (ps)
     - +5,464.1
   * - clock slew, TT (ps)
     - 25.5
   * - port-register skew (ps)
     - 20.8
   * - clock skew (ps)
     - 39.0
   * - cells placed
     - 26,430
   * - cell area (um2)
     - 4,338.8
   * - power, TT (mW)
     - 9.45
   * - sign-off IR drop
     - 0.29%
   * - utilization, routed
     - 69.1%

Against run signoff-01 (commit bdf7a37) the tile's setup at SS fell from +19.8 to +10.7 ps and its hold at FF rose
from +6.1 to +8.1 ps, with the leaf control inputs held 25 ps longer; it has 96 cells more.

``signoff run signoff/ran_tile.toml --release -j 2`` on the same databases, beside the make's tile sign-off and
the top's tree and routing: SIGNOFF PASS (28 passed, release), in 1,724 s.

The own step ``measure`` failed as in run signoff-01: the tile's utilization at detailed placement is 63.48% of
its free core against 57% to 62% (pending row). ``measure_bad`` passed.
