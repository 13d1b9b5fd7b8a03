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

Outcome
-------

The run ended after 16,846 s (4 h 41 min) with exit status 2, without a result at the top: the top's timing ECO
stopped on DRT-1231 (a pin without an access point) in each of its three attempts, on a different pin each time,
and the stage gives up after three. Everything after the ECO was not built, so the top's sign-off run, flat timing
and every own step that reads the top's final databases did not run. The tile's part passed, and
``signoff run --release`` passed on the tile.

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
   * - top, detailed route (0 violations after 8 iterations, from 15,699 after the first)
     - 21:10
     - 69
   * - top, timing ECO, attempt 1 (stopped on DRT-1231)
     - 21:26
     - 16
   * - top, timing ECO, attempt 2 (stopped on DRT-1231)
     - 22:07
     - 41
   * - top, timing ECO, attempt 3 (stopped on DRT-1231 in the router's third iteration, at 510 violations); make
       ends
     - 22:49
     - 42
   * - tile sign-off (2 threads, beside the top's tree and routing)
     - 20:18
     - 30

The tile's detailed route took 74 minutes here against 53 in run signoff-01 and 55 in run signoff-02, and the top's
69 against 49 in run signoff-01, with the same eight iterations each; the machine was replaced between the runs.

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

Top results up to the timing ECO
--------------------------------

By the top's own timing, with the tile's rewritten views (``ran_top`` stage logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Hold buffers inserted
   * - clock tree, after its hold repair
     - +14.6
     - +3.6
     - 3,162
   * - global route, after its repairs
     - +5.3
     - +7.5
     - 3,426
   * - detailed route, extracted
     - -11.9
     - +0.9
     - n/a
   * - timing ECO, after its repairs (placement estimate on the changed nets)
     - +10.0
     - +6.3
     - 425

Run signoff-01, with the old views, inserted 1,688 hold buffers at the tree and 2,687 at global route: the views
with their derated setup and hold values ask for about 2,200 buffers more, as run top-17 expected from the leaf
inputs. The ECO changed 455 instances (399 in run signoff-01) and took the wires off 919 nets.

The ECO's router stops
----------------------

Each attempt's router stopped on one hub scan pin whose net the ECO had not touched; the next attempt took that
net's wires off too, as the stage does, and then stopped on another:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin without access point (DRT-1231)
   * - 1
     - ``u_hub.u_rsp_merge.local_value[1]$_DFF_P_/SE``
   * - 2
     - ``u_hub.u_host_if.u_request_fifo.g_entry[1].entry_data[56]$_DFF_P_/SI``
   * - 3
     - ``u_hub.u_tag_check.out_data[60]$_DFF_P_/SI``

Runs top-15, top-16 and signoff-01 stopped on the same three pins each time, and their third attempt routed. Here
the ECO changed other instances and the pins are others, and three attempts were not enough. The stage's retry
finds one such pin per attempt of about 40 minutes, so more attempts would not fit the five hours that
``make signoff`` must take. What stays to be done: find every pin that the router will refuse before it starts
(or take the wires off every untouched scan net near the ECO's changes), so that one attempt routes; the cause in
the router's access search on a routed database was not found (run top-16).

The steps of the sign-off part, as ``build/signoff/summary.txt`` gives them::

   signoff_ran_tile             pass  SIGNOFF PASS    32 min
   signoff_ran_top              FAIL  not run, its inputs were not built
   xcheck                       FAIL  not run, its inputs were not built
   scan                         FAIL  not run, its inputs were not built
   bist                         FAIL  not run, its inputs were not built
   measure                      FAIL                   0 min
   measure_final                FAIL  not run, its inputs were not built
   measure_bad                  pass                   0 min
   flat_timing                  FAIL  not run, its inputs were not built
   flat_timing_bad              FAIL  not run, its inputs were not built
   virus_activity               FAIL  not run, its inputs were not built
   virus_activity_bad           FAIL  not run, its inputs were not built
   ir_map                       FAIL  not run, its inputs were not built
   ir_map_bad                   FAIL  not run, its inputs were not built
   handoff_check                FAIL  not run, its inputs were not built
   handoff_check_bad            FAIL  not run, its inputs were not built
   handoff_reports              FAIL  not run, its inputs were not built
   handoff_reports_bad          FAIL  not run, its inputs were not built

What this run settles
---------------------

- The tile of commit a4f51b5, with its rewritten views and its leaf control hold margin, says SIGNOFF PASS and
  passes ``signoff run --release``.
- With those views the top needs about 2,200 hold buffers more before routing, and its timing ECO, as the stage
  stands, does not reach a routed result within three attempts.

What was not done
-----------------

- The top's sign-off, flat timing, the IR maps, the scan and BIST simulations, the virus activity and the hand-off
  checks did not run on this commit; the README's figures stay run signoff-01's (commit bdf7a37, the old views).
- ``--record`` rewrote the tile's rows of ``runs/signoff.csv`` in the run's clone; they were not copied, so the
  committed file stays run signoff-01's for both levels.
- The top's ECO was not run again by hand.
