# Albatross-RAN

Albatross-RAN is the register access network of a 51.2 Tb/s switch ASIC. It carries 64-bit register reads and
writes from the management complex's 128-bit host port to the 64 leaf ports of the packet pipelines, and returns
read data in host order. `ran_top` holds the hub (host interface with two asynchronous FIFOs, write-combine buffer,
tag table, reorder buffer, memory BIST and five SRAMs) and eight copies of the hardened tile `ran_tile`, a
pipelined router tree that serves eight leaf ports. Both levels are implemented in ASAP7 for 1.0 GHz.

<img src="doc/images/ran_top_routed.png" width="600" alt="ran_top after detailed routing">

`ran_top` after detailed routing (run top-07), 431.9 x 182.8 um: the routed hub column in the middle, the eight
tiles as black blocks on either side, and the M7 leaf port wires in the channels between them.

<img src="doc/images/ran_tile_routed.png" width="600" alt="ran_tile after routing">

`ran_tile` after routing (run tile-08), 180.9 x 36.18 um.

**Status: the tile is signed off; the top is not.** The first full pass has taken both levels to GDS and run the
full `signoff run` on each, and `make signoff` has run to its end from a clean checkout: runs tile-09 (the tile),
top-06 (the top to its tree) and top-07 (the top's routing, finish, both sign-off runs and the own checks), in one
clone that was brought forward between sessions to commits whose changed files the kept stages did not read.
`ran_tile` says SIGNOFF PASS (run tile-09, again in run top-07). `ran_top` meets setup (+9.5 ps) and IR drop
(1.35% and 1.73% against 1.9%), and misses hold by up to 20.6 ps, 217 slew limits, one clock slew, and is not
clean in routing, LVS (95 shorts) and DRC, since its detailed router was stopped after three iterations with
2,342 markers (run top-07). Its sign-off verdict is SIGNOFF OPEN: every miss stands on a pending row. The last
part of `make signoff` ran twice, since a failed own check had ended the rest in the first pass (run top-07).
The RTL is frozen at commit 2949619 (see the specification's RTL freeze section).

## Targets and results

Figures come from the runs named; each run's record is in `runs/`. The tile's are the sign-off command's on run
tile-09, the tile that `make signoff` built from a clean checkout of commit 706ef70 (the tile's files are the same
at this commit), with extracted parasitics, at the slow corner (SS) for setup and the fast corner (FF) for hold.
The top's are the sign-off command's on run top-07: the top of `make signoff` in the same clone, to the tree by
the flow of commit 4cbb8e1 (run top-06) and from global route on by that of commit a0ddca8, whose stage scripts
and settings are those of this commit; sign-off and own checks by commit 0d1359c.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz, slack at least 0 | tile +11.5 ps; top +9.5 ps | tile-09, top-07 |
| Hold | at every corner | tile +0.6 ps at FF, +14.4 ps at SS; top -20.1 ps at FF (347 endpoints), -20.6 ps at TT (26), -17.4 ps at SS (5) | tile-09, top-07 |
| Shift mode | setup and hold | tile: setup +5,439 ps, hold as in func; top: setup +339.1 ps, hold as in func | tile-09, top-07 |
| Slew | Liberty limits | tile: none over; top: 217 pins over 320 ps at SS, worst 470 ps, on hub logic nets | tile-09, top-07 |
| Clock slew | 60 ps | tile 24.2 ps; top one pin of 8,120 at 61.0 ps (TT) | tile-09, top-07 |
| Port-register skew | sign-off's clock check | tile 20.7 ps; top 39.3 ps (core clock, at most 50), 14.2 ps (host clock) | tile-09, top-07 |
| Tile cells | 24,000 planned, 48,000 ceiling | 21,609 synthesized, 27,606 placed and routed with tree and hold buffers | tile-09 |
| Hub cells | 14,000 planned, 28,000 ceiling | 27,370 synthesized (sign-off's count), 48,923 routed with tree and hold buffers | top-07 |
| Tile outline | 5:1 strip at 58% | 180.9 x 36.18 um, 58.2% at the floorplan, 60.5% placed, 68.4% routed | tile-03, tile-09 |
| Channels between tiles | at most 10 um | 9.71 to 9.90 um | top-07, `make measure` |
| SLVT share | at most 28% of cells | tile 14.45%, top 7.62% (routed) | top-07, `make measure-final` |
| Scan chains | 8 per tile, 4 hub core, 1 hub host | all 13 chains of the final top netlist (54,368 flip-flops) and the 8 of the final tile (5,781) shift correctly | top-07, `make scan` |
| Responses per 1,000 cycles (one mid router) | at least 1,000 | 1,000 | tile-09 |
| Response latency, leaf port to hub port | at most 7 cycles | 4 | tile-09 |
| Responses per 1,000 cycles at 2 entries | at least 500 | 500 | `make entries` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 20 | `make ci`, tile-09, top-07 |
| Line and branch coverage | 90% | tile 100% and 100%, top 100% and 100% | tile-09, top-07 |
| Power | at the workload | tile 9.52 mW (3.50 mW of clock in tile-08); top 118.2 mW | tile-09, top-07 |
| IR drop | 0.5% tile, 1.9% top | tile 0.33%; top 1.35% VDD, 1.73% VSS (worst at the write-combine SRAMs), per tile instance 1.13 to 1.28% VDD and 1.20 to 1.29% VSS; on the grid before the change 2.87% and 3.76% (top-04) | tile-09, top-07 |
| DRC, LVS, router | clean | tile: 0 router markers, DRC and LVS pass (tile-09); top: 2,342 router markers after three iterations, 1,812 in sign-off's routing check (185 shorts), 95 LVS shorts, 151 DRC markers | tile-09, top-07 |
| Flat timing | slack at least 0 at both corners and modes | func: setup +4.2 ps slow, +256.8 ps fast; hold -17.4 ps slow, -20.1 ps fast, the top's own scan hops. shift: setup +817.2 and +908.1 ps, hold +19.4 and +2.1 ps | `make flat-timing` on top-07 and tile-09 |

## Open

- Top routing: the detailed router was stopped after three iterations with 2,342 markers, 2,117 of them in the hub
  column (run top-07), so the top's LVS finds 95 shorts and its DRC and routing checks fail. No marker is on M7
  any more (498 in run top-04). The three iterations took 84.8 minutes with 12 threads; the full route runs to
  the router's default of 64 iterations (`make ran_top-route`), which no run has reached at the top.
- Top hold: -20.6 ps at TT and -20.1 ps at FF on up to 347 endpoints, scan inputs in the reorder buffer, in both
  modes (run top-07). The top repairs hold only at its tree stage; routing the clocks on M4 to M7 held the global
  routes at -4.2 ps (slow) and -20.5 ps (fast), and the routing stage's setup repair then took slow hold to -29.2
  ps. A hold repair on the routed top (an ECO stage) is not built; the threshold-voltage ECO's hold phase had not
  ended after an hour on run top-04. The worst hold paths are scan hops between clock-gate branches of the hub,
  which are not balanced against each other (39 ps early to 29 ps late at the tree stage); the builder's level
  balancing and delay buffers in front of the gates were tried and did not help (run top-05).
- Top slew: 217 pins over 320 ps at SS (worst 470 ps) on hub logic nets driven by small cells, since the top
  repairs slew only at placement; one clock pin at 61.0 ps against 60 ps at TT (run top-07).
- Top setup holds +9.5 ps at sign-off (run top-07), with an 80 ps margin at the top's repairs. A rewrite of the
  response merge's select was proven equal to the frozen RTL but took the hub to 29,444 cells against its 28,000
  ceiling, and was not kept (run top-05).
- The own IR map (uniform input activity 0.5, the routed tile's power, an upper bound at about four times the
  workload's power) reads 6.80% at worst (u_tile4's VDD) and 3.57% on the hub on the finished top (run top-07), against 16.6% before the grid change (run
  top-04); sign-off's drop at the workload passes.
- Tile margins are thin: setup +11.5 ps and hold +0.6 ps at sign-off (run tile-09).
- Hold repair at the top needs about 6,800 buffers at the tree stage (runs top-05 and top-06), mostly on scan-in
  pins of flops on different clock-gate branches, and the tile about 3,200. Stitching each chain along one
  clock-gate branch would remove most of them.
- Detailed routing is slow at the top: 25, 33 and 24 minutes for its first three iterations with 12 threads (run
  top-07); the tile's whole route took 68 minutes in run tile-09. The routing ECO (`make ran_tile-eco`) reroutes
  the whole tile even with unchanged cells locked (run tile-07).
- `make signoff` has run to its end only across sessions, in one clone brought forward between them (runs tile-09,
  top-06 and top-07), and with the top's detailed router stopped after three iterations; no single uninterrupted
  run from an empty clone exists. Its stage rules depend on their scripts and inputs but not on the settings in
  `flow/*.mk`, so a changed setting alone does not rebuild a stage.
- `flow/scripts/top_route.tcl` repeats the first half of the tile's `route.tcl`, so that the signed-off tile is
  not rebuilt by a change to the top's stage; the two are to be folded together at the tile's next rebuild.
- The hub is about 49,000 cells after the tree and repairs against the plan's 14,000 (27,383 synthesized). The
  per-tile response FIFOs, the reorder buffer's valid and status flip-flops and the host FIFOs hold most of its
  8,112 flip-flops.
- 48 of the 64 leaf ports end on M7 pins inside the channels between tiles (see the integration notes). Routing
  them to the die edge is not built yet.
- The farthest leaf register of the tile is 69.3 um from its pin against the plan's 60 um. It is listed in
  `signoff/pending` and the floorplan check prints it as OPEN.
- Port-register skew is judged by the sign-off command's clock check (20.7 ps in the tile, run tile-09), so the
  project has no script of its own for it.
- The hub's reset distribution to tiles 4 and 5 (`tile_rst_n`) read -70 ps in flat timing on placement stand-ins;
  flat timing of the routed levels (runs top-07 and tile-09) finds no setup miss anywhere.

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for the protocol models
only, `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with mutants at both levels, the tile flow through global placement with its checks, early sign-off of both levels, four-state reset simulation |
| `make bench` | both testbenches in Verilator |
| `make entries` | the tile at 2 and 8 response entries, with its throughput |
| `make model` | the Murphi protocol models (a few minutes, outside CI) |
| `make ran_tile-place`, `make ran_top-place` | each level through detailed placement, with reports and the layout picture |
| `make ran_tile-views` | the placed tile's abstract LEF and Liberty views, which the top's placement and early sign-off use |
| `make ran_tile-cts`, `ran_tile-global-route`, `ran_tile-route`, `ran_tile-final` | the tile's clock tree, global and detailed routing, and final database, GDS, netlist and SPEF |
| `make ran_tile-eco-vt` | the timing ECO on the routed tile by threshold-voltage swaps, which keeps every wire; `ran_tile-final` reads its result |
| `make ran_tile-eco` | the timing ECO by repair and a new detailed route; `TILE_ECO=1` makes `ran_tile-final` read it instead |
| `make ran_tile-routed-views` | the routed tile's LEF, GDS and Liberty at the slow, typical and fast corners, for the top |
| `make ran_top-cts`, `ran_top-global-route`, `ran_top-route`, `ran_top-final` | the same stages for the top; `TOP_DROUTE_END_ITER` stops the detailed router after that iteration, counted from 0 (run top-04 used 1, run top-07 used 2) |
| `make ran_top-eco-vt` | the threshold-voltage ECO on the routed top (the finish does not read it yet) |
| `make ran_tile-routed-image`, `make ran_top-routed-image` | the pictures of the routed levels |
| `make ran_tile-handoff`, `make ran_top-handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/LEVEL/handoff` |
| `make signoff` | both levels to their hand-off views, `signoff run` on each, then every own check, each step whatever the one before it gave; the summary is in `build/signoff/summary.txt`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan` | the scan shift simulation through every chain of both levels (placed databases unless `SCAN_TILE_DATABASE` and `SCAN_TOP_DATABASE` name others) |
| `make measure`, `make measure-final`, `make measure-bad` | SLVT share, utilization and channel width of the placed levels, the SLVT share of the routed ones, and each measurement on a broken copy |
| `make flat-timing`, `make flat-timing-bad` | flat timing of the top with all eight tiles as logic, at the slow and fast corners in both modes, from the sign-off runs' netlists and SPEFs, and the same on three bad inputs |
| `make ir-map`, `make ir-map-bad` | the worst static drop per tile instance and for the hub, fed from the bumps, and the same with one bump per rail |
| `make xcheck` | the four-state reset simulation of both levels |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Documents

- `doc/specification.rst`: the specification and user guide.
- `doc/interface.rst`: ports, transfers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/protocol_models.rst`: the Murphi models.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and their records.
