# Albatross-RAN

Albatross-RAN is the register access network of a 51.2 Tb/s switch ASIC. It carries 64-bit register reads and
writes from the management complex's 128-bit host port to the 64 leaf ports of the packet pipelines, and returns
read data in host order. `ran_top` holds the hub (host interface with two asynchronous FIFOs, write-combine buffer,
tag table, reorder buffer, memory BIST and five SRAMs) and eight copies of the hardened tile `ran_tile`, a
pipelined router tree that serves eight leaf ports. Both levels are implemented in ASAP7 for 1.0 GHz.

<img src="doc/images/ran_top_routed.png" width="600" alt="ran_top after detailed routing">

`ran_top` after its timing ECO and detailed routing (run top-08), 431.9 x 182.8 um: the routed hub column in the middle, the eight
tiles as black blocks on either side, and the M7 leaf port wires in the channels between them.

<img src="doc/images/ran_tile_routed.png" width="600" alt="ran_tile after routing">

`ran_tile` after routing (run tile-08), 180.9 x 36.18 um.

**Status: the tile is signed off; the top is not.** The first full pass has taken both levels to GDS and run the
full `signoff run` on each, and `make signoff` has run to its end from a clean checkout: runs tile-09 (the tile),
top-06 (the top to its tree), top-07 (the top's routing) and top-08 (the top's timing ECO, finish, both sign-off
runs and the own checks), in one clone that was brought forward between sessions to commits whose changed files
the kept stages did not read. `ran_tile` says SIGNOFF PASS (run tile-09, again in runs top-07 and top-08).
`ran_top` meets setup (+7.7 ps) and IR drop (1.35% and 1.73% against 1.9%), and misses hold by up to 14.2 ps on 8
endpoints, one slew limit by 2.5 ps and one clock slew by 1.5 ps; its 196 router markers, 2 LVS shorts and 36 DRC
markers all lie at the tiles' edges, where the top's grid blocks tile pins (run top-08). Its sign-off verdict is
SIGNOFF OPEN: every miss stands on a pending row. The grid now stops 1 um short of the tiles, which clears every
tile pin; that grid has been built through global route (run top-09) but not yet routed in detail or signed off.
The RTL is frozen at commit 2949619 (see the specification's RTL freeze section).

## Targets and results

Figures come from the runs named; each run's record is in `runs/`. The tile's are the sign-off command's on run
tile-09, the tile that `make signoff` built from a clean checkout of commit 706ef70 (the tile's files are the same
at this commit), with extracted parasitics, at the slow corner (SS) for setup and the fast corner (FF) for hold.
The top's are the sign-off command's on run top-08: the top of `make signoff` in the same clone, to the tree by
the flow of commit 4cbb8e1 (run top-06), its routing by that of commit a0ddca8 (run top-07), and its timing ECO,
finish, sign-off and own checks by that of commit 23ffc47. This commit's grid stage differs from theirs (the 1 um
halo around the tiles, run top-09), so `make` here builds a top that no run has routed yet.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz, slack at least 0 | tile +11.5 ps; top +7.7 ps | tile-09, top-08 |
| Hold | at every corner | tile +0.6 ps at FF, +14.4 ps at SS; top -14.2 ps at FF (8 endpoints), -11.4 ps at TT (3), -2.4 ps at SS (1), against -20.1 ps at FF on 347 before the ECO (top-07) | tile-09, top-08 |
| Shift mode | setup and hold | tile: setup +5,439 ps, hold as in func; top: setup +339.0 ps, hold as in func | tile-09, top-08 |
| Slew | Liberty limits | tile: none over; top: one pin at 322.5 ps at SS, against 217 pins (worst 470 ps) before the ECO (top-07) | tile-09, top-08 |
| Clock slew | 60 ps | tile 24.2 ps; top one pin of 8,120 at 61.5 ps (TT) | tile-09, top-08 |
| Port-register skew | sign-off's clock check | tile 20.7 ps; top 41.1 ps (core clock, at most 50), 14.2 ps (host clock) | tile-09, top-08 |
| Tile cells | 24,000 planned, 48,000 ceiling | 21,609 synthesized, 27,606 placed and routed with tree and hold buffers | tile-09 |
| Hub cells | 14,000 planned, 28,000 ceiling | 27,370 synthesized (sign-off's count), 50,147 routed with tree, hold and ECO buffers | top-08 |
| Tile outline | 5:1 strip at 58% | 180.9 x 36.18 um, 58.2% at the floorplan, 60.5% placed, 68.4% routed | tile-03, tile-09 |
| Channels between tiles | at most 10 um | 9.71 to 9.90 um | top-08, `make measure` |
| SLVT share | at most 28% of cells | tile 14.45%, top 7.52% (routed) | top-08, `make measure-final` |
| Scan chains | 8 per tile, 4 hub core, 1 hub host | all 13 chains of the final top netlist (54,368 flip-flops) and the 8 of the final tile (5,781) shift correctly | top-08, `make scan` |
| Responses per 1,000 cycles (one mid router) | at least 1,000 | 1,000 | tile-09 |
| Response latency, leaf port to hub port | at most 7 cycles | 4 | tile-09 |
| Responses per 1,000 cycles at 2 entries | at least 500 | 500 | `make entries` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 20 | `make ci`, tile-09, top-08 |
| Line and branch coverage | 90% | tile 100% and 100%, top 100% and 100% | tile-09, top-08 |
| Power | at the workload | tile 9.52 mW (3.50 mW of clock in tile-08); top 118.2 mW | tile-09, top-08 |
| IR drop | 0.5% tile, 1.9% top | tile 0.33%; top 1.35% VDD, 1.73% VSS (worst at the write-combine SRAMs), per tile instance 1.13 to 1.28% VDD and 1.20 to 1.29% VSS; on the grid before the change 2.87% and 3.76% (top-04) | tile-09, top-08 |
| Power virus | back-to-back broadcasts while every leaf port returns reads | 399 ns window, per tile 0.585 broadcasts and 0.043 to 0.045 leaf responses per core cycle; 96.1 mW at SS: tiles 7.79 to 7.81 mW each, hub cells 18.7 mW, SRAMs 5 x 3 mW (estimate) | `make virus-activity`, `make ir-map` on the databases of top-08 and tile-09 |
| IR drop at 1.25 times virus power | 3% on each rail, tile and top added | per tile instance 1.85 to 2.01% VDD (u_tile4: 1.53% at its pins, 0.48% inside) and 1.80 to 1.91% VSS; hub 3.69% VDD and 3.37% VSS, over the limit | `make ir-map` on the databases of top-08 and tile-09 |
| DRC, LVS, router | clean | tile: 0 router markers, DRC and LVS pass (tile-09); top: 196 router markers after the ECO's route, all at the tiles' edges against the top's grid, 37 of them shorts; 2 LVS shorts; 36 DRC markers; against 2,342 markers, 95 LVS shorts and 151 DRC markers before the ECO (top-07) | tile-09, top-08 |
| Flat timing | slack at least 0 at both corners and modes | func: setup +4.2 ps slow, +256.4 ps fast; hold -2.4 ps slow (2 endpoints), -14.2 ps fast (18), the top's own scan hops. shift: setup +817.4 and +908.2 ps, hold +21.4 and +5.2 ps | `make flat-timing` on top-08 and tile-09 |

## Open

- Top routing: after the timing ECO's route, 196 router markers remain (run top-08), every one within 0.5 um of a
  tile's edge and 166 against the top's grid, whose M5 straps in the channels and M6 straps in the hub column end
  0.1 um from the tiles in line with 514 M5 and 42 M6 tile pins. They give the top's 2 LVS shorts, 37 shorts and
  196 violations in sign-off's routing check, and its 36 DRC markers. The grid stage now keeps its straps 1 um
  from the tiles, which leaves no tile pin blocked and gave no global-route overflow and slightly better timing
  (run top-09); the top is to be routed and signed off again from that grid. The routing stage ran its router for
  three iterations only (run top-07); the ECO's router took the markers from 2,342 to 196 in six (run top-08).
- Top hold: -14.2 ps at FF, -11.4 ps at TT and -2.4 ps at SS on 8, 3 and 1 endpoints, scan inputs in the tag check
  and the reorder buffer, in both modes (run top-08). The timing ECO (`make ran_top-eco`) repaired hold to +3.8 ps
  at FF by its own timing, in which its 1,138 new buffers' nets have no wire, and its router's first iterations
  went over the whole top again, so that the extracted result moved. A larger hold margin or a second ECO pass is the
  next step. A threshold-voltage ECO on the ECO's database took fast hold to -7.3 ps but raised the slew on the
  tiles' reset pins to 610 ps, and is not in the flow (run top-08).
- The ECO's detailed route stopped with DRT-1231 (a pin without access point) in its iteration 14 and wrote no
  database; the stage now stops its router after iteration 5 (`TOP_ECO_DROUTE_END_ITER`), where the markers had
  levelled off (run top-08).
- Top slew: one pin at 322.5 ps against 320 ps at SS after the ECO (217 pins in run top-07); one clock pin at 61.5
  ps against 60 ps at TT, on a net whose BUFx12f drives 15.6 fF of wire, since no stage after the tree repairs
  clock nets (run top-08).
- Top setup holds +7.7 ps at sign-off (run top-08), with an 80 ps margin at the top's repairs. A rewrite of the
  response merge's select was proven equal to the frozen RTL but took the hub to 29,444 cells against its 28,000
  ceiling, and was not kept (run top-05).
- The own IR map at 1.25 times the virus power (`make ir-map`) holds every tile instance within 3% (worst
  u_tile4's VDD, 2.01%), but reads 3.69% on the hub's VDD and 3.37% on its VSS. The 23 hub pins over 3% on VDD
  all sit beside the clock delay buffers of tiles 0 to 3 (BUFx4, 0.22 mW each) in the first sites of the hub
  column's rows at x = 183 um, and beside tile 5's at x = 245 um. The map ran on the finished databases of runs
  top-08 and tile-09, whose top is not signed off and has the grid from before run top-09's halo.
- The virus window of the workload run carries 0.585 broadcasts per core cycle into each tile but only 0.043 to
  0.045 leaf responses per core cycle per tile, since only 138 reads are outstanding across the run.
- Tile margins are thin: setup +11.5 ps and hold +0.6 ps at sign-off (run tile-09).
- Hold repair at the top needs about 6,800 buffers at the tree stage (runs top-05 and top-06), mostly on scan-in
  pins of flops on different clock-gate branches, and the tile about 3,200. Stitching each chain along one
  clock-gate branch would remove most of them.
- Detailed routing is slow at the top: 25, 33 and 24 minutes for its first three iterations with 12 threads (run
  top-07), and the ECO's router goes over the whole top again in its first three (54.6 minutes, run top-08); the
  tile's whole route took 68 minutes in run tile-09. The tile's routing ECO (`make ran_tile-eco`) also reroutes
  the whole tile even with unchanged cells locked (run tile-07).
- `make signoff` has run to its end only across sessions, in one clone brought forward between them (runs tile-09,
  top-06, top-07 and top-08), with the top's detailed router stopped after three iterations and the ECO's stage run
  in a build folder of its own from the same inputs; no single uninterrupted run from an empty clone exists, and
  none of this commit's grid.
- Both levels' global-route stages now run `flow/scripts/route.tcl`, whose change rebuilds the tile from its
  global route on. Run with 2 threads on the tree databases of runs tile-09 and top-06, the stage wrote
  databases equal byte for byte to the global routes of runs tile-09 and top-07. The tile has not been routed
  again since.
- The hub is 50,147 cells after the tree, repairs and the ECO against the plan's 14,000 (27,383 synthesized). The
  per-tile response FIFOs, the reorder buffer's valid and status flip-flops and the host FIFOs hold most of its
  8,112 flip-flops.
- 48 of the 64 leaf ports end on M7 pins inside the channels between tiles (see the integration notes). Routing
  them to the die edge is not built yet.
- The farthest leaf register of the tile is 69.3 um from its pin against the plan's 60 um. It is listed in
  `signoff/pending` and the floorplan check prints it as OPEN.
- Port-register skew is judged by the sign-off command's clock check (20.7 ps in the tile, run tile-09), so the
  project has no script of its own for it.
- The hub's reset distribution to tiles 4 and 5 (`tile_rst_n`) read -70 ps in flat timing on placement stand-ins;
  flat timing of the routed levels (runs top-08 and tile-09) finds no setup miss anywhere.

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
| `make ran_top-eco` | the timing ECO on the routed top: slew and hold repair on the extracted wires, then the detailed router again from the routed database, to iteration `TOP_ECO_DROUTE_END_ITER` (5); `ran_top-final` reads its result (`TOP_ECO=0` reads the routing stage's) |
| `make ran_top-eco-vt` | the threshold-voltage ECO on the routed top (the finish does not read it) |
| `make ran_tile-routed-image`, `make ran_top-routed-image` | the pictures of the routed levels |
| `make ran_tile-handoff`, `make ran_top-handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/LEVEL/handoff` |
| `make signoff` | both levels to their hand-off views, `signoff run` on each and every own check, each step whatever the others gave, in one make with three jobs: (1) the tile to its hand-off views with 11 threads, beside the top's synthesis and placement with 4, then `measure` and `measure-bad` with 2 each; (2) the top from its clock tree to its hand-off views with 15 threads, alone; (3) the top's sign-off run with 11, beside the tile's with 2 and, one at a time, `xcheck`, `scan`, `measure-final`, `ir-map` and `ir-map-bad` with 2; (4) `flat-timing` and `flat-timing-bad` with 2 each. From an empty build folder it should take about 4 h 45 min, if the routers' times of runs tile-09, top-07 and top-08 scale to these thread counts; no run has timed it yet. The summary, with each step's minutes, is in `build/signoff/summary.txt`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-build` | both levels to their hand-off views with the thread counts of `make signoff` |
| `make scan` | the scan shift simulation through every chain of both levels (placed databases unless `SCAN_TILE_DATABASE` and `SCAN_TOP_DATABASE` name others) |
| `make measure`, `make measure-final`, `make measure-bad` | SLVT share, utilization and channel width of the placed levels, the SLVT share of the routed ones, and each measurement on a broken copy |
| `make flat-timing`, `make flat-timing-bad` | flat timing of the top with all eight tiles as logic, at the slow and fast corners in both modes, from the sign-off runs' netlists and SPEFs, and the same on three bad inputs |
| `make virus-activity` | the top bench's workload run on the final netlists of both levels, the activity of its virus window in `build/virus/virus.vcd` and the window's rates (about 8 minutes with 4 threads) |
| `make ir-map`, `make ir-map-bad` | the worst static drop per tile instance and for the hub at 1.25 times the virus power, tile and top added, on each rail against 3% (`IR_INPUT`, `IR_TILE_INPUT`, `IR_ACTIVITY`, `IR_BUMPS` and `IR_SCALE` name the inputs), and the same with one bump per rail, an activity without cell pins and no activity file, each of which must fail |
| `make xcheck` | the four-state reset simulation of both levels |

Each stage's output depends on a signature beside it in the build folder (`ran_tile/cts.signature`, for example):
the hashes of the stage's scripts, of the files that they source or that its settings name and of its inputs, and
the settings that its scripts read, whether from `flow/*.mk` or from the command line. Make rewrites a signature
only when its content changes, so a fresh checkout or a touched file rebuilds nothing, and a changed setting
rebuilds its stage and the stages after it. Thread counts are left out. A build folder made before the
signatures has none, so that make builds each of its stages once more.

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Documents

- `doc/specification.rst`: the specification and user guide.
- `doc/interface.rst`: ports, transfers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/protocol_models.rst`: the Murphi models.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and their records.
