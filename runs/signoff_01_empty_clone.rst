Uninterrupted make signoff from an empty clone: run signoff-01
==============================================================

Run signoff-01 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit bdf7a37, with an empty
build folder, on this 15-core machine with 47 GB, started at the beginning of a session and left alone until it
ended. Nothing was marked up to date and no stage was run by hand.

Wall time: 15,099 s (4 h 12 min), exit status 2 (make's, from the two failed own steps below).

Timeline
--------

From the logs' times (start 09:05):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - tile, synthesis to detailed placement and placed views (11 threads)
     - 09:09
     - 4
   * - top, synthesis to detailed placement on the placed tile's views (4 threads, beside the tile)
     - 09:13
     - 8
   * - tile, clock tree and global route
     - 09:10
     - 2
   * - tile, detailed route
     - 10:03
     - 53
   * - tile, extraction, threshold-voltage ECO, finish, views and hand-off constraints
     - 10:07
     - 4
   * - top, clock tree on the routed tile's views (15 threads)
     - 10:16
     - 9
   * - top, global route with repairs
     - 10:21
     - 5
   * - top, detailed route
     - 11:10
     - 49
   * - top, timing ECO (three attempts: 6, 26 and 44 minutes; the first two stopped on DRT-1231 on the same three
       pins as runs top-15 and top-16)
     - 12:26
     - 76
   * - top, extraction, threshold-voltage ECO, finish, views and hand-off constraints
     - 12:33
     - 7
   * - tile sign-off (2 threads, beside the top's tree and routing)
     - 
     - 25
   * - top sign-off (11 threads) beside the own steps, then flat timing
     - 13:27
     - 39

The steps of the sign-off part, as ``build/signoff/summary.txt`` gives them::

   signoff_ran_tile             pass  SIGNOFF PASS    25 min
   signoff_ran_top              pass  SIGNOFF PASS    39 min
   xcheck                       pass                   0 min
   scan                         pass                   3 min
   bist                         pass                  10 min
   measure                      FAIL                   0 min
   measure_final                pass                   0 min
   measure_bad                  pass                   0 min
   flat_timing                  FAIL                   4 min
   flat_timing_bad              pass                   1 min
   virus_activity               pass                  18 min
   virus_activity_bad           pass                   2 min
   ir_map                       pass                   4 min
   ir_map_bad                   pass                   4 min
   handoff_check                pass                   4 min
   handoff_check_bad            pass                   0 min
   handoff_reports              pass                   0 min
   handoff_reports_bad          pass                   0 min

Results
-------

Both levels came out as runs tile-13 and top-16 had left them, figure for figure: the tile's and the top's
``report.json`` give the same slacks, cells, power, skew and drop, and ``--record`` rewrote ``runs/signoff.csv``
with the same content. The timing ECO changed the same 399 instances. ``make signoff`` draws no picture, so the
committed pictures stay those of runs tile-13 and top-16.

.. list-table::
   :header-rows: 1

   * - Figure
     - ran_tile
     - ran_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
   * - setup, SS / TT / FF (ps)
     - +19.8 / +146.2 / +214.9
     - +15.1 / +194.9 / +290.7
   * - hold, SS / TT / FF (ps)
     - +27.8 / +15.5 / +6.1
     - +16.1 / +15.2 / +4.2
   * - shift setup, SS (ps)
     - +5,469.0
     - +322.9
   * - clock slew, TT (ps)
     - 28.1
     - 58.7
   * - port-register skew (ps)
     - 20.3
     - 37.7
   * - cells placed
     - 26,334
     - 46,878
   * - power, TT (mW)
     - 9.4
     - 141.9
   * - sign-off IR drop
     - 0.29%
     - 1.80%

Own steps: virus power 111.0 mW at SS; IR map worst 2.452% (u_tile4 VDD) against 3%; scan shifts all 13 chains;
BIST passes on all five SRAMs and fails the faulty model; hand-off views read back.

The two failed steps:

- ``measure``: the tile's utilization at detailed placement, 63.48% against 57% to 62% (pending row).
- ``flat_timing``, with the committed constraints: func setup -6.8 ps at SS (5 endpoints, leaf inputs into clock-gate
  enables of tiles 2 and 3), func hold -3.4 ps at SS (7) and -6.7 ps at FF (70), from tile 1's outputs; shift
  passes. Run with the hand-off constraints of each mode and corner afterwards (the flat timing change of run
  top-17, on this run's netlists): func setup +8.9 ps at SS, func hold -3.4 ps at SS (7) and -17.5 ps at FF
  (2,532), shift hold -17.5 ps at FF (115), shift setup passes. Run top-17 gives the cause: the tile's timing
  views, by which both sign-off runs passed, are optimistic for hold.

What this run settles
---------------------

- ``make signoff`` from an empty clone runs through unattended in 4 h 12 min on this machine and reproduces the
  levels exactly at a pinned thread count.
- Both levels' SIGNOFF PASS stands on the flow of commit bdf7a37; flat timing does not pass.

What was not done
-----------------

- ``signoff run --release`` was not run on the top; flat timing is open.
- The changes of run top-17 (the tile's views, flat timing's constraints and the tile's leaf control hold margin)
  came after this run's commit and have not run through ``make signoff``.
