Runs
====

Every flow run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the specification's uncertainty, ideal clocks and placement parasitics unless the row says otherwise.
Hold is at the same corner until the clock tree is built, and at the fast corner after it. Overflow and DRC counts
start at global routing. From tile-05 on, the figures are the sign-off command's, with extracted parasitics. For
``ran_top`` the cell count is that of the top's own instances, and the cell area includes the tiles and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - tile-01
     - ran_tile, 4 entries
     - detailed placement
     - -1,525
     - -2,911,000
     - n/a
     - n/a
     - n/a
     - 21,817
     - n/a
     - :doc:`tile_01_scan_enable`
   * - tile-02
     - ran_tile, 4 entries
     - detailed placement
     - +18.4
     - 0
     - +8.7
     - n/a
     - n/a
     - 18,673
     - 3,084.2
     - :doc:`tile_01_scan_enable`
   * - tile-03
     - ran_tile, 8 entries
     - detailed placement
     - +19.5
     - 0
     - +8.0
     - n/a
     - n/a
     - 23,089
     - 3,794.8
     - :doc:`tile_03_entries`
   * - top-01
     - ran_top
     - detailed placement
     - -397.7
     - -23,515
     - -230.6
     - n/a
     - n/a
     - 39,922
     - n/a
     - :doc:`top_01_scan_enable`
   * - top-02
     - ran_top
     - detailed placement
     - +17.8
     - 0
     - +30.2
     - n/a
     - n/a
     - 39,411
     - 60,316.0
     - :doc:`top_01_scan_enable`
   * - tile-04
     - ran_tile, 8 entries
     - global route (detailed route stopped)
     - +2.6
     - 0
     - +4.2 (fast)
     - 0
     - 15,674 after the first pass
     - n/a
     - n/a
     - :doc:`tile_04_clock_tree`
   * - tile-05
     - ran_tile, 8 entries
     - detailed route and full sign-off
     - -11.3
     - -63.5
     - -1.8 (fast)
     - 0
     - 0 router, 0 DRC
     - 27,677
     - 4,298.9
     - :doc:`tile_05_route`
   * - tile-06
     - ran_tile, 8 entries
     - timing ECO, stopped in detailed route
     - -12.2 before repair
     - n/a
     - -1.8 (fast) before repair
     - n/a
     - 4,483 after the first pass
     - n/a
     - n/a
     - :doc:`tile_06_eco`
   * - top-03
     - ran_top
     - global route; detailed route stopped in its second iteration
     - -54.3
     - -1,170
     - -19.5 (fast)
     - 0
     - 19,765 after the first pass
     - 48,190
     - 61,231.9
     - :doc:`top_03_route`
   * - tile-07
     - ran_tile, 8 entries
     - timing ECO with locked cells, stopped in detailed route
     - -12.2 before repair
     - n/a
     - -1.8 (fast) before repair
     - n/a
     - 1,987 after the first pass
     - n/a
     - n/a
     - :doc:`tile_07_eco`
   * - tile-08
     - ran_tile, 8 entries
     - threshold-voltage ECO and full sign-off (PASS)
     - +2.2
     - 0
     - +0.2 (fast)
     - 0
     - 0 router, 0 DRC
     - 27,677
     - 4,298.9
     - :doc:`tile_07_eco`
   * - top-04
     - ran_top
     - detailed route stopped after two iterations, GDS and full sign-off (FAIL)
     - -40.7
     - -300.7
     - -17.1 (fast)
     - 0
     - 3,629 router markers, 162 DRC
     - 48,177
     - 6,735.4 (the top's own cells)
     - :doc:`top_04_route`
   * - tile-09
     - ran_tile, 8 entries
     - rebuilt from a clean checkout by ``make signoff``, full sign-off (PASS)
     - +11.5
     - 0
     - +0.6 (fast)
     - 0
     - 0 router
     - 27,606
     - 4,294
     - :doc:`tile_09_clean`
   * - top-05
     - ran_top
     - trials of grid, scan enable, margins and routing, to global route
     - -7.8 (global route)
     - n/a
     - -50.5 (fast, global route)
     - 0
     - n/a
     - 48,998
     - n/a
     - :doc:`top_05_grid`
   * - top-06
     - ran_top
     - rebuilt by ``make signoff`` from a clean checkout; detailed route stopped in its fourth iteration
     - -9.0 (global route)
     - n/a
     - -52.8 (fast, global route)
     - 0
     - 2,723 router markers after three iterations
     - 48,984
     - n/a
     - :doc:`top_06_clean`
   * - top-07
     - ran_top
     - ``make signoff`` continued in the clean clone: route (three iterations), GDS, full sign-off (OPEN)
     - +9.5
     - 0
     - -20.1 (fast)
     - 0
     - 2,342 router markers, 151 DRC
     - 48,923
     - 6,809.8 (the top's own cells)
     - :doc:`top_07_signoff`
   * - top-08
     - ran_top
     - ``make signoff`` continued in the clean clone: timing ECO (slew and hold repair, six router iterations), GDS,
       full sign-off (OPEN)
     - +7.7
     - 0
     - -14.2 (fast)
     - 0
     - 196 router markers, all at the tiles' edges; 36 DRC
     - 50,147
     - 6,900.4 (the top's own cells)
     - :doc:`top_08_eco`
   * - top-09
     - ran_top, grid with a 1 um halo around the tiles
     - global route (trial from the grid stage, 4 threads)
     - -3.7 (global routes)
     - -8.2
     - -22.4 (fast)
     - 0
     - n/a
     - 48,937
     - 6,809.9 (the top's own cells)
     - :doc:`top_09_grid_halo`
   * - tile-10
     - ran_tile, chains by clock-gate branch
     - detailed route, threshold-voltage ECO, full sign-off (all checks pass but ``record``)
     - +10.8
     - 0
     - +5.7 (fast)
     - 0
     - 0 router
     - 25,128
     - 4,116.3
     - :doc:`tile_10_branch_chains`
   * - top-10
     - ran_top, leaf pins on the die edge
     - three pin plans, to the pins stage or into global route
     - n/a
     - n/a
     - n/a
     - 17,345 before iterations (trial 3)
     - n/a
     - 35,493 (trial 3, after the tree)
     - n/a
     - :doc:`top_10_leaf_pins`
   * - top-11
     - ran_top, leaf pins on the die edge
     - global route (from run top-06's synthesis, run tile-09's views, 4 threads)
     - -36.5 (after the tree)
     - n/a
     - -4.7 (fast, after the tree)
     - 22,441 before iterations
     - n/a
     - 32,030 (after the tree)
     - n/a
     - :doc:`top_10_leaf_pins`
   * - tile-11
     - ran_tile, leaf inputs closed 50 ps early, chains walked by branch
     - detailed route, threshold-voltage ECO, full sign-off (FAIL: hold -1.0 ps on one endpoint, 3 slew pins)
     - +14.7
     - 0
     - -1.0 (fast)
     - 0
     - 0 router
     - n/a
     - 4,113.8
     - :doc:`tile_11_leaf_margin`
   * - tile-12
     - ran_tile, this commit's flow: chains by branch, leaf inputs closed early, hold and slew margins
     - detailed route, threshold-voltage ECO, full sign-off (PASS with ``--record``)
     - +12.9
     - 0
     - +6.6 (fast)
     - 0
     - 0 router
     - 26,480
     - 4,344.7
     - :doc:`tile_12_margins`
   * - top-12
     - ran_top, die-edge leaf pins with a buffer beside each tile pin, run tile-12's views
     - global route, stopped on overflow after 50 iterations (85 min)
     - -25.3 (after the tree)
     - n/a
     - +3.4 (fast, after the tree)
     - 2,873 before iterations, 1,131 after 50
     - n/a
     - 43,146 (after the tree)
     - n/a
     - :doc:`top_12_leaf_buffers`
   * - top-13
     - ran_top, as top-12 with the inner tiles clocked 25 ps after the hub
     - global route, stopped on overflow after 50 iterations (91 min)
     - -8.5 (after the tree)
     - n/a
     - +3.4 (fast, after the tree)
     - 1,201 after 50 iterations
     - n/a
     - 43,508 (after the tree)
     - n/a
     - :doc:`top_12_leaf_buffers`
   * - bist-01
     - ran_top with eight ran_tile, final netlists of runs top-08 and tile-09 (not signed off)
     - memory BIST on the netlists (``make bist``): clean run done with no failing SRAM, stuck run fails with
       ``u_wcb_data1`` alone, as expected; 4 min 38 s with 2 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,147 + 8 x 27,606
     - n/a
     - :doc:`bist_01_final_netlists`
   * - handoff-01
     - both: the tile of run tile-12 and the top of run top-08 (not signed off)
     - hand-off views, reports and their check, on the final databases (1 thread)
     - +12.9 (tile), +7.7 (top)
     - 0
     - +6.6 (tile), -14.2 (top, fast)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`handoff_01_views`
   * - virus-01
     - ran_top with ran_tile, power virus at the host port's full rate
     - virus activity, own IR map and sign-off power on the final databases of runs top-08 and tile-09 (not
       signed off)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`virus_01_full_rate`
   * - ir-01
     - ran_top with eight ran_tile, final databases of runs top-08 and tile-09 (not signed off), virus activity of the bench before its full-rate change
     - static IR maps at 1.25 times the virus power with the first grid, run top-08's grid and the present grid
       rebuilt (``make ir-map``, ``ir-map-before``, ``ir-map-rebuilt``): worst 4.78%, 3.69% and 3.70%, all on the
       hub's VDD, over the 3% limit; 226, 270 and 337 s with 4 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`ir_01_grid_maps`
   * - tile-13
     - ran_tile, run tile-12's flow on a new machine, in the build folder of run top-14
     - detailed route, threshold-voltage ECO, full sign-off (PASS with ``--record``)
     - +19.8
     - 0
     - +6.1 (fast)
     - 0
     - 0 router
     - 26,334
     - 4,331.8
     - :doc:`top_14_channel_pins`
   * - top-14
     - ran_top, leaf pins in the channels, tiles as blocks in global route, run tile-13's views
     - detailed route (zero violations), no timing ECO (its router stopped on DRT-1231), full sign-off (FAIL: hold,
       slew and clock slew open; routing, DRC and LVS only on stale pending rows, levels on the tile's run beside
       it; all four pass when run again) and the steps of ``make signoff``
     - +15.5
     - 0
     - -21.7 (fast)
     - 0 (5 iterations)
     - 0 router
     - 43,726
     - 6,416.2
     - :doc:`top_14_channel_pins`
   * - top-15
     - ran_top from the clock tree on run top-14's placed top: port-register buffers, slew, clock-slew and hold
       repair on the global routes' frozen parasitics, timing ECO with the DRT-1231 retry; run tile-13's views
     - detailed route (zero violations), timing ECO (zero violations on its third attempt), top sign-off
       (hold open on 8 endpoints), virus activity, IR map and map before the grid change, scan, BIST, final
       measurements
     - +6.1
     - 0
     - -2.8 (fast), -7.2 (slow)
     - 0
     - 0 router
     - 46,878
     - n/a
     - :doc:`top_15_route_repair`
   * - top-16
     - ran_top: timing ECO with the placement estimate on changed nets and a 12 ps setup margin, then a new
       threshold-voltage ECO, on run top-15's routed top; run tile-13's views
     - timing ECO (zero violations on its third attempt), threshold-voltage ECO (14 swaps), finish, ``make signoff``
       on the built levels (81 minutes; top sign-off failed only on its stale hold row, then SIGNOFF PASS when run
       again without it; flat timing and the tile's utilization measure fail)
     - +15.1
     - 0
     - +4.2 (fast)
     - 0
     - 0 router
     - 46,878
     - n/a
     - :doc:`top_16_eco_estimate`
   * - top-17
     - ran_top and ran_tile: own timing of runs tile-13 and top-16's databases with the tile's views written again
       (setup and hold values with the derates and without input drivers, fast clock-to-output from the earliest
       arrivals) and flat timing with the hand-off constraints; the top's timing ECO up to its repairs on the new
       views
     - own timing only, no stage built; by the new views the top reads what flat timing reads within 1 ps (setup
       +8.0 ps at SS, hold -17.2 ps at FF on 2,167 endpoints); the ECO's hold repair leaves five leaf valid
       inputs, mended by a 25 ps hold margin on the tile's leaf control inputs
     - +8.0
     - 0
     - -17.2 (fast)
     - n/a
     - n/a
     - 46,878
     - n/a
     - :doc:`top_17_views`
   * - signoff-01
     - ran_tile and ran_top: one ``make signoff`` from an empty clone of commit bdf7a37 and an empty build folder
     - both levels to their hand-off views and every sign-off step in 4 h 12 min; SIGNOFF PASS at both levels,
       the same figures as runs tile-13 and top-16; flat timing and the tile's utilization measure fail
     - +15.1
     - 0
     - +4.2 (fast)
     - 0
     - 0 router
     - 46,878
     - 6,656.2
     - :doc:`signoff_01_empty_clone`
   * - signoff-02
     - ran_tile and ran_top: ``make signoff`` from an empty clone of commit 3fed39a and an empty build folder
     - ended in the top's detailed route when the machine stopped; the tile's part as in run signoff-03 (SIGNOFF
       PASS, and ``--release`` passed); the top after global route's repair at setup +5.3 ps (SS) and hold +7.5 ps
       (FF) by its own timing, with 3,426 hold buffers
     - +5.3
     - n/a
     - +7.5 (fast)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`signoff_03_empty_clone`
   * - signoff-03
     - ran_tile and ran_top: one ``make signoff`` from an empty clone of commit a4f51b5 and an empty build folder
     - failed after 4 h 41 min: the tile says SIGNOFF PASS and passes ``--release`` (utilization measure fails);
       the top's timing ECO stopped on DRT-1231 in all three attempts, each on another hub scan pin, so the top's
       sign-off and the own steps on it did not run; the top after the ECO's repairs read setup +10.0 ps (SS) and
       hold +6.3 ps (FF) by its own timing
     - +10.7 (tile)
     - 0
     - +8.1 (tile, fast)
     - n/a
     - 0 router (tile)
     - 26,430 (tile)
     - 4,338.8 (tile)
     - :doc:`signoff_03_empty_clone`
   * - signoff-04
     - ran_tile and ran_top: ``make signoff`` from an empty clone of commit 10cc151 (the timing ECO routes the top
       afresh) and an empty build folder, in two makes (the first, with a flag pair that the sign-off command
       refuses, was stopped after 1 h 37 min)
     - both levels to their hand-off views in 4 h 28 min; SIGNOFF PASS at both levels, flat timing passes, the
       tile's utilization measure fails; the ECO routed in one attempt to zero violations; ``--release`` passes
       on the tile, 28 passed, and on the top, 30 passed: release 1.0
     - +12.1
     - 0
     - +5.1 (fast)
     - 0
     - 0 router
     - 49,188
     - 6,818.6
     - :doc:`signoff_04_empty_clone`
   * - signoff-05
     - ran_tile and ran_top: ``host_rst_n`` gates the host port's ready and valid (commit a9bcfe9); the tile, the
       top's placement and ``make signoff SIGNOFF_FLAGS=--record`` (commit 71652f2) in three makes, in one build
       folder from empty
     - both levels to their hand-off views in 4 h 39 min; tile SIGNOFF PASS; top SIGNOFF FAIL on hold at FF
       (-4.9 ps, one tile 3 leaf input) and clock slew at TT (78.9 ps; ten pins on two clock nets); flat
       timing fails on the same leaf input (-7.2 ps at FF); every other own step but the tile's utilization passes
     - +14.7
     - 0
     - -4.9 (fast)
     - 0
     - 0 router
     - 51,930
     - 6,998.7
     - :doc:`signoff_05_host_reset_gate`
   * - signoff-06
     - ran_top: the closing ECO on run signoff-05's threshold-voltage ECO (commit 48e1f3b), then ``make signoff
       SIGNOFF_FLAGS=--record`` in the same build folder, which kept every earlier stage and the tile
     - two hold buffers, one clock buffer resized and one moved, eight nets routed again (the second attempt, after
       DRT-1231 on a scan input, to zero violations); SIGNOFF PASS at both levels, flat timing passes, every own
       step but the tile's utilization measure passes
     - +13.6
     - 0
     - +5.4 (fast)
     - 0
     - 0 router
     - 51,932
     - 6,998.9
     - :doc:`signoff_06_closing_eco`
