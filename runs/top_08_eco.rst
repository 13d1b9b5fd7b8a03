Top timing ECO on the routed top
================================

Run top-08 takes the routed top of run top-07 through the new timing ECO stage (``make ran_top-eco``,
``flow/scripts/eco.tcl``), finishes it and signs it off, in the clone of runs tile-09, top-06 and top-07. The
clone was brought forward to commit 23ffc47, which adds the stage and an extraction of the routed top
(``route.spef``) for it, and makes the finish read the stage's database. In the clone, make then ran the
extraction (``make build/ran_top/route.spef``), whose SPEF is the same as run top-07's final SPEF apart from its
date line. The ECO stage ran in a build folder of its own, with 12 threads, from the same routed database and
run top-07's final SPEF, and its database was copied into the clone; ``make ran_top-handoff`` ran the finish and the hand-off
views, and the command::

   make signoff THREADS=11 TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=2 TOP_ECO_DROUTE_END_ITER=5 SIGNOFF_FLAGS=--record

rebuilt no stage and ran both sign-off runs and the own checks. The picture in the README is
``make ran_top-routed-image`` on the finished database. ``TOP_ECO_DROUTE_END_ITER=5`` stops the ECO's
detailed router after its sixth iteration (counted from 0), for the reason below; commit 76bca9d makes 5 the
default.

The stage
---------

The stage reads the routed top with the extracted wires at the slow and fast corners, then:

- repairs slew with a margin of 10% of the limit (``repair_design``);
- leaves setup alone, since the top meets it (an empty ``ECO_SETUP_MARGIN``);
- repairs hold with a 5 ps margin and at most 5% new buffers, keeping setup slack at 0;
- legalizes only the new and resized cells, with every other cell locked;
- takes the wires off every net of a new, resized or moved cell, routes them globally again (clock nets on M4 to
  M7 as in the routing stage), and runs the detailed router from the routed database, which starts from the other
  nets' wires and also works on the markers that the routing stage left.

.. table::

   =================================== ==========================================================================
   Step                                Result
   =================================== ==========================================================================
   timing read                         slow setup +7.3 ps, slow hold -17.4 ps, fast hold -20.1 ps; 217 pins
                                       over the 320 ps slew limit, worst 470 ps (as sign-off in run top-07)
   slew repair, 0.2 minutes            54 nets with slew and 2 with fanout misses; 86 buffers, 5 cells resized
   hold repair, 1.7 minutes            1,053 endpoints under the margin; 1,138 hold buffers; slow hold +10.4 ps,
                                       fast hold +3.8 ps by the stage's own timing, in which the new nets have no
                                       wire (the resizer found no estimated parasitics); no pin over the limit
   legalization                        1,229 new and resized cells moved, at most 10.3 um; 48,918 cells locked
   wires taken off                     2,390 nets
   detailed route, 74.1 minutes        12 threads, 28.8 GB at its peak; see below
   =================================== ==========================================================================

The detailed router's markers by iteration, with its time:

.. table::

   ========= ============= ============ =============================================
   Iteration Markers       Minutes      Notes
   ========= ============= ============ =============================================
   0         6,871         21.7         over the whole top, as the routing stage's first
   1         2,594         21.0
   2         2,517         11.9
   3         273           10.0
   4         203           3.8
   5         196           1.5          the stage ends here (``TOP_ECO_DROUTE_END_ITER=5``)
   ========= ============= ============ =============================================

A first attempt with ``TOP_ECO_DROUTE_END_ITER=19`` gave the same counts through iteration 5, then 192, 192,
189, 189, 189, 188, 188 and 187, and stopped in iteration 14 with DRT-1231 (pin
``u_hub.u_rsp_merge.g_tile[4].g_entry[2].entry_value[22]$_DFF_P_/SE`` has no access point), which ends the
command and writes no database. The run was repeated with the router stopped after iteration 5, since the same
thread count gives the same iterations and iterations 6 to 13 had removed only 9 markers. The routing stage of
run top-07 had stopped after iteration 2, just before the iteration that here took the markers from 2,517 to
273.

The 196 markers
---------------

Every one of the 196 markers lies within 0.5 um of a tile's edge: 127 on the tiles' long edges and 69 on the
edges that face the hub. 166 of them are between a signal wire and a VDD or VSS shape of the top's grid; 37 are
shorts (12 on M5, 25 on M6), the rest spacing and end-of-line rules on M4 to M6.

The cause is the top's grid. Its M5 straps in the channels and its M6 straps in the hub column run up to within 0.1
um of the tiles, in line with the tiles' pins: M5 pins on the long edges and M6 pins on the edge that faces the
hub. A measurement on the top's grid database counts 514 of the tiles' 12,608 M5 pins and 42 of their 872 M6 pins
with a grid shape of their own layer within 1 um outside the pin. Run top-09 tries a 1 um halo around the tiles at
the grid stage, which leaves none blocked.

Timing after the ECO
--------------------

``signoff run`` on both levels with 11 cores. The tile says SIGNOFF PASS with 26 groups passed, as in run
tile-09. The top took 54 minutes: **SIGNOFF OPEN**, 21 groups passed; open: routing, drc, lvs, slack, clocks and
electrical, each item on a pending row; the record check was not applicable, since the run wrote its figures to
``runs/signoff.csv``.

.. table::

   =============================== ======================== ========================
   Figure                          Run top-07               Run top-08
   =============================== ======================== ========================
   Setup, func, SS / FF            +9.5 / +283.5 ps         +7.7 / +284.8 ps
   Setup, shift, SS / FF           +339.1 / +629.3 ps       +339.0 / +629.3 ps
   Hold, SS                        -17.4 ps, 5 endpoints    -2.4 ps, 1 endpoint
   Hold, TT                        -20.6 ps, 26 endpoints   -11.4 ps, 3 endpoints
   Hold, FF                        -20.1 ps, 347 endpoints  -14.2 ps, 8 endpoints
   Slew over 320 ps at SS          217 pins, worst 470 ps   1 pin, 322.5 ps
   Clock slew at TT (60 ps)        61.0 ps, one pin         61.5 ps, the same pin
   Port-register skew, core clock  39.3 ps                  41.1 ps (at most 50)
   Router markers                  2,342                    196
   Routing check                   1,812, 185 shorts        196, 37 shorts
   LVS                             95 shorts, 0 opens       2 shorts, 0 opens
   DRC                             151 markers              36 markers
   Power at the workload           118.2 mW                 118.2 mW
   IR drop, VDD / VSS              1.35% / 1.73%            1.35% / 1.73%
   Cells (the top's own)           48,923                   50,147
   SLVT share                      7.62%                    7.52%
   =============================== ======================== ========================

Hold is the same in both modes. The worst hold path runs from the reorder buffer's head select into a scan input
of the tag check (``u_hub.u_reorder.head_select[45]`` to ``u_hub.u_tag_check.outstanding[124]``, SI). The one pin
over the slew limit is ``_29787_/B1``. The two LVS shorts join VDD to three leaf port nets at u_tile2's lower edge,
and VSS to three ``hub_req_data`` nets at u_tile4's edge that faces the hub. The 36 DRC markers (M5.AUX.3, M5.S.2,
M6.AUX.3 and M6.S.1), on the 168 windows that the deck ran on as in run top-07, lie within 0.5 um of the same
edges. The worst drop per tile instance reads as in run top-07, to the
hundredth of a percent (1.13 to 1.28% on VDD, 1.20 to 1.29% on VSS), and the hub's as 1.09% on both rails.

Own checks
----------

The own checks of ``make signoff`` ran after both sign-off runs, in 22 minutes:

.. table::

   ===================== ====== ===================================================================================
   Step                  Result Figures
   ===================== ====== ===================================================================================
   xcheck                pass   no control output unknown after reset, both levels
   scan                  pass   all 13 chains of the final top (54,368 flip-flops) and the 8 of the final tile
                                (5,781) shift without error
   measure               pass   channels 9.708 to 9.900 um
   measure_final         pass   SLVT of the routed levels: tile 14.45% of 27,606 cells, top 7.52% of 50,147
   measure_bad           pass   each measurement fails on its broken copy
   flat_timing           FAIL   func: setup +4.2 ps (slow) and +256.4 ps (fast); hold -2.4 ps (slow, 2 endpoints)
                                and -14.2 ps (fast, 18 endpoints), the worst the path that sign-off reports.
                                shift: setup +817.4 and +908.2 ps, hold +21.4 and +5.2 ps
   flat_timing_bad       pass   fails on each of its three bad inputs
   ir_map                FAIL   worst 6.80% on u_tile4's VDD against 1.9%, hub 3.57%, as in run top-07: the map
                                is an upper bound at four times the workload's power
   ir_map_bad            pass   with one bump per rail the map fails on the limit
   ===================== ====== ===================================================================================

``make signoff`` ended with its two failed steps listed (flat_timing and ir_map), as it must while they miss.

A threshold-voltage ECO (``flow/scripts/eco_vt.tcl``, the tile's run tile-08) was tried on the finished top in a
build folder of its own: it swapped 231 cells, took fast hold from -14.2 to -7.3 ps, and left four paths with no
cell to swap, but the hold swaps raised the slew on the tiles' ``core_rst_n`` pins to 610 ps (u_tile3), 527 ps
(u_tile2) and 357 ps (u_tile1) against 320 ps, since its guard checks slack and not slew. It is not part of the
flow.

Why hold is still missed
------------------------

The hold repair saw +3.8 ps at the fast corner, and the finished top reads -14.2 ps there. The repair timed its
new nets without wires, and the detailed router's first iterations went over the whole top, each about as long as
the routing stage's, with 6,871 markers after iteration 0 against 2,342 left by the routing stage; the wire length
moved from 415,074 to 416,722 um, so wires that the repair had timed as extracted changed too. The worst endpoints
after the ECO are not those before it: scan inputs in the tag check and the reorder buffer
(``u_hub.u_tag_check.outstanding[124]``, ``u_hub.u_reorder.retire``), where run top-07's were the reorder buffer's
stored entries. A hold margin that covers the reroute, or a second pass of the ECO on this database, is the next
step.
