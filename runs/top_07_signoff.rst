Top routed and signed off by make signoff
=========================================

Run top-07 is the end of the ``make signoff`` whose tile part is run tile-09 and whose top part up to the tree is
run top-06, all in the same clone, which was made empty from a clean checkout. The clone stood at commit 4cbb8e1
after run top-06. It was brought forward to commit a0ddca8, whose only change to a flow stage routes the top's
clock nets on M4 to M7 in the top's global-route stage (run top-05); ``flow/scripts/top_route.tcl`` is a
prerequisite of that stage, so make built the top again from global route on and kept every earlier stage. The
command was::

   make signoff THREADS=12 TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=2

12 threads in place of the default 8, since the top's route ran alone on the machine, and the detailed router
stopped after its third iteration (``TOP_DROUTE_END_ITER`` counts from 0), to fit the rest of the run into the
working session. Run top-06's route, with 8 threads, had needed 35, 50 and 38 minutes for the same three
iterations.

That first pass ended at 17:36 without the last three own checks: the flat timing failed, and a failed step ended
the own checks' recipe, so ``flat-timing-bad``, ``ir-map`` and ``ir-map-bad`` did not run. Commit 0d1359c made
every step run after a failed one, and brought the pending rows up to the figures below. The clone was brought
forward to that commit, and the same command was run again with ``SIGNOFF_FLAGS=--record``: make rebuilt no
stage, and ran both sign-off runs, which wrote ``runs/signoff.csv``, and all the own checks.

Stages
------

.. table::

   ============================= ========== ===============================================================
   Stage                         Finished   Result
   ============================= ========== ===============================================================
   tile, all stages              10:55      run tile-09
   top up to the tree            11:51      run top-06: 48,844 cells, 6,768 hold buffers
   global route                  14:52      no overflow, 20.07% of the resources; 92 buffers and 311 cells
                                            resized by the setup repair; 48,936 cells
   detailed route                16:17      84.8 minutes: pin access 3, iterations of 25, 33 and 24
                                            minutes with 16,478, 3,056 and 2,342 markers; 415,074 um of
                                            wire, 552,406 vias; 26.5 GB at its peak
   finish                        16:18      GDS with the tile's GDS merged, SPEF, netlist, hand-off views
   sign-off, tile                16:24      SIGNOFF PASS (the figures of run tile-09)
   sign-off, top                 17:29      SIGNOFF FAIL, see below
   own checks                    17:36      see below
   ============================= ========== ===============================================================

Times are of the day of the run, UTC; the pass began at 14:46.

.. table::

   ================================== ============ =========== ============ ===========
   Stage                              Slow setup   Slow hold   Fast setup   Fast hold
   ================================== ============ =========== ============ ===========
   tree stage done (run top-06)       +9.2         +7.5        +282.8       -0.6
   global route, before repair        -119.3       -4.2        +276.2       -20.5
   global route, after repair         -7.3         -29.2       +276.2       -28.8
   sign-off, extracted                +9.5         -17.4       +283.5       -20.1
   ================================== ============ =========== ============ ===========

The clock nets on M4 to M7 kept hold at global route at -4.2 ps (slow) and -20.5 ps (fast) before the repair,
against -11.0 and -52.8 ps with clocks on M2 to M7 in run top-06. The setup repair then took slow hold to -29.2
ps: the stage repairs setup only and routes the changed nets again, and nothing repairs hold after the tree.

Detailed route
--------------

The router's markers by type and layer after its third iteration:

.. table::

   ================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   Type             M1    M2    V2    M3    V3    M4    V4    M5    V5    M6
   ================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   cut spacing      0     0     0     0     51    0     81    0     7     0
   end of line      0     67    0     43    0     35    0     35    0     0
   metal spacing    70    39    0     402   0     82    0     99    0     24
   recheck          2     199   0     163   0     23    0     0     0     0
   short            0     64    1     99    0     21    0     14    0     16
   EOL keep-out     0     399   0     148   0     118   0     32    0     8
   ================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

No marker is on M7: run top-04 had 498 there, at leaf port pins within spacing of the M7 straps, which the pin
plan now clears. 2,117 of the 2,342 markers lie in the hub column (x from 178 to 254 um), which holds the hub's
logic and its five SRAMs.

Sign-off
--------

``signoff run`` on both levels with 12 cores. The tile passes, as in run tile-09, in 6 minutes. The top took
65 minutes; verdict **SIGNOFF FAIL** in the first pass, with 20 groups passed. The groups that failed:

- slack: setup passes at every corner and mode (+9.5 ps at SS in func, +339.1 ps in shift), so the pending row
  for setup matched nothing and failed. Hold misses in both modes by -17.4 ps at SS, -20.6 ps at TT and -20.1 ps
  at FF, on 5, 26 and 347 of 22,648 endpoints, the worst from the reorder buffer's head select into scan inputs
  of its stored entries.
- ir: 1.35% on VDD and 1.73% on VSS against 1.9% (both pass), so the pending row for IR matched nothing and failed.
- clocks: one clock pin of 8,120, in the response merge, has a slew of 61.0 ps at TT against 60 ps. Port-register
  skew passes (39.3 ps against 50 for the core clock at SS, 14.2 ps against 62.5 for the host clock).
- record: setup slack and wire length moved from run top-04's figures in ``runs/signoff.csv``.

Open, each on a pending row: electrical (217 pins over the 320 ps slew limit at SS, worst 470 ps, on hub logic
nets driven by small cells; ``scan_en`` is buffered now, against 8,431 pins over in run top-04), lvs (95 shorts
from the router's markers, no net open), routing (1,812 violations in the sign-off router check, 185 shorts) and
drc (151 markers on M4 to M6, V4 and V5, 141 of them between x 180 and 260 um, on the 168 of the die's 836
windows that the deck ran on).

Passed, among others: bench, coverage (100% of lines and branches), mutants, gate-level simulation, equivalence,
crossings, constraints, macros, power (118.2 mW at the workload, each tile at its own run's 9.52 mW) and grid.

In the second pass, with the pending rows of commit 0d1359c and ``--record``, the top took 65 minutes again and
gave the same figures. Verdict: **SIGNOFF OPEN**, 21 groups passed, open: routing, drc, lvs, slack, clocks and
electrical, each item on a pending row; the record check was not applicable, since the run wrote its 15 figures
to ``runs/signoff.csv``. The tile said SIGNOFF PASS with 26 groups passed, and its figures, those of run tile-09,
replaced run tile-08's in the same file.

The worst drop per tile instance, read from the first pass's node voltages (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the sign-off run, one node per tile instance), against 0.7 V:

.. table::

   ========== ======= ======= ============= =============
   Instance   VDD %   VSS %   top-04 VDD %  top-04 VSS %
   ========== ======= ======= ============= =============
   u_tile0    1.13    1.28    2.84          2.75
   u_tile1    1.14    1.25    2.78          2.74
   u_tile2    1.17    1.27    2.82          2.88
   u_tile3    1.19    1.29    2.77          2.86
   u_tile4    1.28    1.28    2.52          3.21
   u_tile5    1.23    1.20    2.41          3.11
   u_tile6    1.23    1.22    2.49          3.08
   u_tile7    1.18    1.22    2.41          2.99
   hub        1.08    1.09    2.51          2.86
   SRAMs      1.35    1.73    2.87          3.76
   ========== ======= ======= ============= =============

Own checks
----------

The own checks of ``make signoff``, on the final databases and the sign-off runs' netlists and parasitics; the
table gives the second pass, whose first five steps and flat timing read the same as the first pass.

.. table::

   ===================== ====== ===================================================================================
   Step                  Result Figures
   ===================== ====== ===================================================================================
   xcheck                pass   no control output unknown after reset, both levels (four-state Icarus)
   scan                  pass   all 8 chains of the final tile (5,781 flip-flops) and all 13 of the final top
                                (8,120 in the hub and the tiles' 46,248, 54,368 in all) shift a walking one,
                                alternating and pseudo-random bits without error
   measure               pass   placed: tile 60.46% of the free core, SLVT 16.19%; top 24.85%, SLVT 8.46%; channels 9.708
                                to 9.900 um
   measure_final         pass   SLVT of the routed levels: tile 14.45% of 27,606 cells, top 7.62% of 48,923
   measure_bad           pass   each measurement fails on its broken copy
   flat_timing           FAIL   func: setup +4.2 ps (slow) and +256.8 ps (fast); hold -17.4 ps (slow, 4
                                endpoints) and -20.1 ps (fast, 339 endpoints). shift: setup +817.2 and +908.1 ps,
                                hold +19.4 and +2.1 ps
   flat_timing_bad       pass   fails on each of its three bad inputs (a wrong tile SPEF, a missing tile netlist, a
                                tile that does not link)
   ir_map                FAIL   worst 6.80% on u_tile4's VDD against 1.9%, hub 3.57%, at four times the workload's
                                power (see below)
   ir_map_bad            pass   with one bump per rail the map fails on the limit (192%)
   ===================== ====== ===================================================================================

Flat timing's worst hold paths are the top's own, the same scan hops in the reorder buffer that sign-off reports;
the leaf ports into the tiles, which missed hold by up to 28.3 ps in flat timing of runs top-04 and tile-08, no
longer miss. Its worst setup path runs from ``leaf_rsp_valid[26]`` into a clock gate's enable in ``u_tile3``. 5,039
drivers without parasitics are dummy loads of the clock trees whose outputs reach no pin (5,054 in run top-04).

The own IR map (``make ir-map``) on the finished top, fed from the bumps of the plan, with every tile at the
routed tile's power at a uniform input activity of 0.5 (43.83 mW a tile, 404.6 mW in all, 3.0 mW an SRAM) and
the slow corner's 0.63 V:

.. table::

   ========== ======= =======
   Instance   VDD %   VSS %
   ========== ======= =======
   u_tile0    6.08    6.80
   u_tile1    6.11    6.56
   u_tile2    6.24    6.67
   u_tile3    6.33    6.70
   u_tile4    6.80    6.61
   u_tile5    6.53    6.29
   u_tile6    6.58    6.37
   u_tile7    6.32    6.44
   hub        3.33    3.57
   ========== ======= =======

It reads as on the placed top of run top-06 (6.80% at worst), since the grid is the same, against 16.64% at
worst on the tiles and 10.14% on the hub on the first grid (runs top-03 and top-04). The map is an upper
bound, at about four times the power of sign-off's workload, and fails the limit; sign-off's drop at the
workload passes.

What is left
------------

- The detailed route to the router's end, or a repair of the hub column's congestion that lets it converge; then
  LVS, DRC and the routing check at the top.
- Hold at the top after routing (about 350 endpoints, 20 ps), and the 217 slew misses: an ECO stage on the routed
  top that repairs both and routes only the changed nets.
- One clock pin at 61.0 ps against 60 ps.
