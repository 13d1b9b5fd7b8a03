# Albatross-RAN

Albatross-RAN is the register access network of a 51.2 Tb/s switch ASIC. It carries 64-bit register reads and
writes from the management complex's 128-bit host port to the 64 leaf ports of the packet pipelines, and returns
read data in host order. `ran_top` holds the hub (host interface with two asynchronous FIFOs, write-combine buffer,
tag table, reorder buffer, memory BIST and five SRAMs) and eight copies of the hardened tile `ran_tile`, a
pipelined router tree that serves eight leaf ports. Both levels are implemented in ASAP7 for 1.0 GHz.

<img src="doc/images/ran_top_routed.png" width="600" alt="ran_top after detailed routing">

`ran_top` after detailed routing, the timing ECO, the threshold-voltage ECO and the closing ECO (run signoff-06, commit 48e1f3b), 431.9 x 182.8 um: the routed hub column in the middle, the eight
tiles as black blocks on either side, and the leaf pins and their port buffers in the channels between them.

<img src="doc/images/ran_tile_routed.png" width="600" alt="ran_tile after routing">

`ran_tile` after routing (run signoff-04, commit 10cc151; run signoff-05 built the same tile), 180.9 x 36.18 um.

**Status: not signed off.** Three items stand open (see Open): the tile's utilization measure fails, the pins of 48
of the 64 leaf ports lie in the channels between the tiles and not on the die edge, and no single `make signoff`
from a clean checkout has run on the present commit. In run signoff-06 (commit 48e1f3b) the tile and the top say
SIGNOFF PASS, and flat timing and every other step of `make signoff` pass; `signoff run --release` passes on both
levels with that run's databases (tile 28 checks passed, top 30), each in its own output folder. The RTL is frozen
at commit 2949619 with one change since, the host reset gate (commit a9bcfe9).

## Targets and results

Figures come from run signoff-06 (commit 48e1f3b; record in `runs/`), whose tile was built in run signoff-05;
they are the sign-off command's with extracted parasitics unless the row names an own script, at the slow
corner (SS) for setup and the fast corner (FF) for hold. Rows that name an earlier run were not measured again.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz, slack at least 0 | tile +10.7 ps (SS), +143.9 ps (TT), +213.3 ps (FF); top +13.6 ps (SS), +191.2 ps (TT), +279.6 ps (FF) | signoff-06 |
| Hold | at every corner | tile +8.1 ps at FF, +15.2 ps at TT, +27.3 ps at SS; top +5.4 ps at FF, +16.3 ps at TT, +20.5 ps at SS | signoff-06 |
| Shift mode | setup and hold | tile setup +5,464 ps, top +324.6 ps; hold as in func at both levels | signoff-06 |
| Leaf port budgets | 400 ps in and out at both levels | tile leaf inputs setup +61.0 ps (SS) and hold +6.5 ps (FF), outputs +346.4 and +29.9 ps, closed 50 ps early (tile-12); at the top every leaf input meets hold by the tile's views and in flat timing (+3.1 ps at FF, `leaf_rsp_valid[33]` into tile 4) | tile-12, signoff-06 |
| Slew | Liberty limits | none over at either level | signoff-06 |
| Clock slew | 60 ps | tile 25.5 ps; top 55.7 ps at TT (register and macro clock pins; two clock gates read 70 ps, see Open) | signoff-06 |
| Port-register skew | sign-off's clock check | tile 20.8 ps; top 16.8 ps (at most 50) | signoff-06 |
| Tile cells | 24,000 planned, 48,000 ceiling | 21,609 synthesized, 26,430 placed and routed with tree and hold buffers (93 at the tree, 135 at global route) | signoff-06 |
| Hub cells | 14,000 planned, 28,000 ceiling | 27,097 synthesized; 51,932 routed, with 12,608 leaf port buffers and 3,923 hold buffers at the tree, 5,164 at global route, 727 in the timing ECO and 2 in the closing ECO | signoff-06 |
| Leaf pins | on the die edge | 3,152 on M5 on the die edge; 9,456 on M7 in the channels, a listed miss (the die-edge plan did not route, runs top-10 to top-13) | top-14, `make ran_top-check-pins` |
| Tile outline | 5:1 strip at 58% | 180.9 x 36.18 um, 58.2% at global placement, 63.5% at detailed placement (own measure: over its 62% window, listed), 69.1% routed | signoff-06 |
| Die area | at most 80,000 um2 (top), 6,550 um2 (tile) | 78,955 um2; 6,545 um2 | signoff-06 |
| Channels between tiles | at most 10 um | 9.71 to 9.90 um | top-14 |
| SLVT share | at most 28% of cells | tile 14.8%, top 6.9% (routed) | `make measure-final` in signoff-06 |
| Scan chains | 8 per tile, 4 hub core, 1 hub host | all 13 chains shift through the final netlists of both levels | `make scan` in signoff-06 |
| Responses per 1,000 cycles (one mid router) | at least 1,000 | 1,000 | signoff-06 |
| Response latency, leaf port to hub port | at most 7 cycles | 5 (4 for leaves 0 to 3, 5 for leaves 4 to 7) | signoff-06 |
| Responses per 1,000 cycles at 2 entries | at least 500 | 500 | `make entries` |
| Mutants | 26 of 30, 14 of 20 in control | tile 100% and 100%; top passes | signoff-06 |
| Line and branch coverage | 90% | 100% and 100% at both levels | signoff-06 |
| Power | at the workload | tile 9.45 mW; top 142.2 mW over the virus window with each tile at 11.3 mW | signoff-06 |
| IR drop | 0.5% tile, 1.9% top | tile 0.29%; top 1.81% | signoff-06 |
| Power virus | back-to-back broadcasts while every leaf port returns reads | 300 ns window, per tile 0.800 broadcasts and 0.053 leaf responses per core cycle; 111.3 mW at SS: tiles 77.1 mW together, hub cells 19.2 mW, SRAMs 5 x 3 mW (estimate) | `make virus-activity` and `make ir-map` in signoff-06 |
| IR drop at 1.25 times virus power | 3% on each rail, tile and top added | per tile instance 2.26 to 2.46% VDD and 2.23 to 2.37% VSS; hub 1.63% VDD and 1.42% VSS; worst u_tile4's VDD at 2.46% | `make ir-map` in signoff-06 |
| IR drop before and after the grid change | 3% on each rail, tile and top added | first grid 4.52% (u_tile4 VSS, run signoff-04), final grid 2.46% (run signoff-06); see the table below | `make ir-map-before` in signoff-04, `make ir-map` in signoff-06 |
| DRC, LVS, router | clean | tile: 0 router violations, DRC and LVS pass; top: 0 router violations after the closing ECO, routing and LVS pass, DRC passes (on a sample of the windows, as in every run) | signoff-06 |
| Flat timing | slack at least 0 at both corners and modes | with the top's hand-off constraints: func setup +6.0 ps (SS), +280.5 ps (FF); func hold +10.9 ps (SS), +3.1 ps (FF); shift setup +497.1 ps (SS), hold +29.9 ps (SS) and +3.1 ps (FF) | `make flat-timing` in signoff-06 |

The worst drop per instance at 1.25 times the virus power (111.3 mW at SS in runs signoff-05 and signoff-06, 111.1 mW in
run signoff-04), VDD / VSS in percent, tile and top added, with the virus activity of the final netlists and the routed
tile's view. "First grid" is run top-04's grid, rebuilt on run signoff-04's routed top by `make ir-map-before`;
"Final grid" is the top's own grid, `make ir-map` on run signoff-06's routed top (the same figures as run
signoff-05's). The limit is 3% on each rail.

| Instance | First grid | Final grid |
|---|---|---|
| u_tile0 | 4.470 / 3.838 | 2.261 / 2.371 |
| u_tile1 | 4.371 / 3.865 | 2.265 / 2.304 |
| u_tile2 | 4.416 / 3.988 | 2.306 / 2.339 |
| u_tile3 | 4.352 / 3.988 | 2.328 / 2.341 |
| u_tile4 | 3.920 / 4.522 | 2.456 / 2.322 |
| u_tile5 | 3.768 / 4.334 | 2.386 / 2.233 |
| u_tile6 | 3.898 / 4.369 | 2.396 / 2.256 |
| u_tile7 | 3.791 / 4.190 | 2.327 / 2.271 |
| hub | 2.773 / 2.650 | 1.633 / 1.415 |

The mesh went from 10 um to 5 um, with three straps of each net under every bump pad instead of one, and M7 from
10.8 um to 5.4 um, because the tiles lie between bump columns and drew their current sideways through too little
metal. The worst point of both maps is inside u_tile4 (its own drop of 0.57% VDD comes on top of the top's). The map
reads the routed tile's view, as sign-off does. The maps are `doc/images/ir_map_before.svg` (run signoff-04) and
`doc/images/ir_map_after.svg` (run signoff-06). Run signoff-04's final grid, on release 1.0's top, gave the same
tile figures and the hub at 1.79% VDD and 1.41% VSS.

## Open

- Leaf pins: 48 of the 64 leaf ports (9,456 pins) end on M7 in their channels, and four of the six pin rows lie
  under M8 power straps, so chip integration cannot reach them under the specification's layer rules. The die-edge
  plan (`LEAF_PIN_PLAN=die_edge`) was built and checked in runs top-10 to top-13, and its global route ended at
  1,131 overflows after 50 iterations at best (run top-12). Those runs routed the tiles as cells, which, as run
  top-14 found, leaves a tile's edge pins in router cells that the tile blocks; that part of their overflow has a
  known cause and is the first thing to change in another attempt.
- Two clock gates' clock pins read 70.2 and 69.8 ps at TT (run signoff-06): `u_rsp_merge`'s output and local
  gates, on `delaynet_60_core_clk`, whose BUFx12f reaches them over a 14 um wire and a third gate the other way.
  The sign-off command's slew item counts 8,120 clock pins (worst 55.7 ps); in run signoff-05 it reported ten over
  60 ps where a probe at TT read twelve, the two clock gates being the difference, so it does not judge clock
  gates' pins. The closing ECO leaves clock gates alone, since moving that buffer to the two would leave the third
  at the end of the long wire. A buffer for the two, with the clock arrival it adds, has not been tried.
- The closing ECO carries on from the routed database, and its router stopped once on DRT-1231 (run signoff-06,
  on a hub scan input whose net it had not touched), as the timing ECO's did in `changed` mode; the second attempt,
  with that net's wires taken off too, routed clean. Its first router iteration found 502 violations, mostly M1
  and M2 spacing, on a database that the timing ECO's router had left at zero; the cause was not found. The stage
  took 79 minutes, 77 of them in the router. Its script repeats the timing ECO's layer, legalization and
  rerouting steps rather than share them, since a change to the timing ECO's script renews that stage's signature
  and so the whole routed top.
- The host reset gate assumes that `host_rst_n` is asserted 1 ns or more before the next `host_clk` edge at which a
  request is offered (integration notes). At an earlier edge the host side may take a request in some registers
  and not others. The top's crossing entry for the raw reset's paths into the host side is listed with its reason,
  and the sign-off command does not verify it. The bench runs every host reset with zero delays; a bench mutant that
  takes `output_free` from the ungated register survives it, because it differs only in the undefined response
  data while `host_rst_n` is low.
- No single `make signoff` from a clean checkout: run signoff-06's databases come from four makes in one build
  folder: run signoff-05's three (the tile on commit a5cce49, the top's placement on a9bcfe9, `make signoff` on
  71652f2), then the closing ECO and `make signoff` on 48e1f3b. None was stopped but the closing ECO's first start
  (record), and the RTL, constraints and flow up to the threshold-voltage ECO are the same in all of these commits.
- Flat timing's worst func setup at SS is +6.0 ps (run signoff-06, `leaf_rsp_valid[38]` to a clock gate enable in
  tile 4), under the +10 ps aim of the flow's repairs, and its worst hold at FF +3.1 ps. The slow and typical
  hand-off views keep one clock-to-output table from the latest arrival, so hold at those corners from a view's
  output is optimistic (integration notes).
- The timing ECO routes the whole top afresh (run signoff-05: one attempt, zero violations, 65 minutes). Carrying
  on from the routed database (`TOP_ECO_REROUTE=changed`) stopped on DRT-1231 in every run since top-15 on pins of
  nets that the ECO did not touch (six pins of hub registers, five of them scan inputs or enables). By the router's source the
  stop comes from a net that keeps its wires: its search and repair takes each pin that an end of the net's wires
  touches in a worker and stops when none of the pin's access points lies in that worker. Why those wires end
  away from the access points that the router computes again was not found. Routing afresh gives up the extracted
  wires that the repairs timed: in run signoff-05 setup at SS fell from +12.1 ps by the repairs' estimate to +4.5
  ps on the new wires, and the threshold-voltage ECO took it to +14.7 ps.
- The leaf inputs `leaf_rsp_valid` of the inner tiles 2 and 3 have a window of a few ps between setup at SS and hold
  at FF; those tiles' clock pins arrive 15 to 18 ps after the hub's mean once routed, against 3 to 12 ps planned by
  the tree stage (the level-one clock net to their leaf buffer takes 22 ps more on the global routes than estimated).
- Release 1.0 (commit 10cc151, run signoff-04) has no host reset gate. It went out with two own checks missing:
  the tile's utilization measure and the leaf pins on the die edge (pending rows). `signoff run --release` passed on
  both levels (tile 28 checks in 1,470 s, top 30 in 3,090 s).
- The tile's utilization at detailed placement is 63.48% of its free core against the own measure's 57% to 62%
  (run tile-13), with the buffers of the placement stage's repairs; the outline is sized for 58.2% at global
  placement.
- Sign-off counts each tile of the top at 11.3 mW, its virus power at TT on run tile-09's netlist; the tiles'
  virus power of run signoff-05 (77.1 mW for the eight at SS) is in the targets table.
- The design review's case 31 (channel pins unreachable) is open. Sign-off's DRC ran on 168 of the top's 836
  windows, so case 32 (the M8 and M9 straps' spacing) rests on that sample.
- Scan wires are longer with chains by branch: 16,000 um in the tile against 7,200 um in placement bands.
- The virus window carries 0.800 broadcasts per core cycle into each tile but 0.053 leaf responses per core cycle
  per tile (run virus-01), bounded by the reorder buffer's readout to the host.
- Port-register skew is judged by the sign-off command's clock check, so the project has no script of its own for
  it.
- Flat timing reads the kit's clock gate Liberty as shipped, with which OpenSTA stops the rising clock at every clock
  gate in shift mode, so its shift figures are likely to leave out the gated registers.

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for the protocol models
only, `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with mutants at both levels, the tile flow through global placement with its floorplan and scan check, the top's flow through scan stitching with its floorplan and scan check (each check also on a bad case that must fail), early sign-off of both levels, four-state reset simulation |
| `make ran_top-check-floorplan`, `make ran_top-check-floorplan-bad` | the top's floorplan and scan check: outline, channels, macro places and orientation, keep-outs, pin sides and layers on the pins stage, the 13 chains on the stitch stage; and the same on a bad case |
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
| `make ran_top-eco` | the timing ECO on the routed top: slew, setup and hold repair on the extracted wires, each changed net by the placement estimate, then the detailed router on the whole level afresh (`TOP_ECO_REROUTE=all`; `changed` carries on from the routed database with only the changed nets' wires taken off, which stopped on DRT-1231 in every run) until no violation is left (`TOP_ECO_DROUTE_END_ITER`, 64), with up to three attempts when the router stops on DRT-1231 |
| `make ran_top-eco-vt` | the threshold-voltage ECO on the timing ECO's extracted result, which keeps every wire |
| `make ran_top-eco-close` | the closing ECO on the threshold-voltage ECO's result, timed at SS, TT and FF on the timing ECO's extracted wires: a buffer in front of each endpoint under 5 ps of hold at FF (the fastest of BUFx2 SL, L and R that reaches it with 15 ps of setup left), and a larger or moved driver for each clock net with a register or macro clock pin over 57 ps at TT; then only the changed nets are routed again, with up to three attempts when the router stops on DRT-1231. `ran_top-final` reads its result (`TOP_ECO=vt` reads the threshold-voltage ECO's, `TOP_ECO=1` the timing ECO's, `TOP_ECO=0` the routing stage's) |
| `make ran_tile-routed-image`, `make ran_top-routed-image` | the pictures of the routed levels |
| `make ran_tile-handoff`, `make ran_top-handoff` | each level's GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the constraints of each mode and corner with their port delays resolved, in `build/LEVEL/handoff` (about 1 and 4 minutes with one thread) |
| `make ran_tile-handoff-reports`, `make ran_top-handoff-reports`, `make handoff-reports-bad` | the sign-off runs' timing reports, the IR map and the virus activity, copied into the hand-off folder; each fails on a report that is missing or was made from another database; and the tile's on a sign-off run that records another database, which must fail |
| `make handoff-check`, `make handoff-check-bad` | each level's hand-off views read in OpenSTA at every mode and corner and in KLayout, failing on any warning (about 1 and 2 minutes); and the same on constraints that name a port the tile lacks, which must fail |
| `make signoff` | both levels to their hand-off views, `signoff run` on each and every own check, each step whatever the others gave, in one make with three jobs: (1) the tile to its hand-off views with 11 threads, beside the top's synthesis and placement with 4, then `measure` and `measure-bad` with 2 each; (2) the top from its clock tree to its hand-off views with 15 threads, beside the tile's sign-off run with 2, which starts once the tile's hand-off views exist; (3) the top's sign-off run with 11 after it and, one at a time, `xcheck`, `scan`, `bist`, `measure-final`, `virus-activity`, `virus-activity-bad`, `ir-map` and `ir-map-bad` with 2, `handoff-check`, `handoff-check-bad` and `handoff-reports-bad` with 1; (4) `flat-timing` and `flat-timing-bad` with 2 each, and both levels' hand-off reports. From an empty build folder it took 4 h 39 min without the closing ECO (run signoff-05, in three makes); the closing ECO took 79 minutes (run signoff-06). The summary, with each step's minutes, is in `build/signoff/summary.txt`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-build` | both levels to their hand-off views with the thread counts of `make signoff` |
| `make scan` | the scan shift simulation through every chain of both levels (placed databases unless `SCAN_TILE_DATABASE` and `SCAN_TOP_DATABASE` name others) |
| `make measure`, `make measure-final`, `make measure-bad` | SLVT share, utilization and channel width of the placed levels, the SLVT share of the routed ones, and each measurement on a broken copy |
| `make flat-timing`, `make flat-timing-bad` | flat timing of the top with all eight tiles as logic, at the slow and fast corners in both modes, from the sign-off runs' netlists and SPEFs, and the same on three bad inputs |
| `make virus-activity` | the top bench's workload run on the final netlists of both levels, the activity of its virus window in `build/virus/virus.vcd` and the window's rates (about 7 minutes with 3 threads) |
| `make virus-activity-rtl`, `make virus-activity-bad` | the same run on the RTL (about a minute), and on the RTL without parked reads, which must fail |
| `make ir-map`, `make ir-map-bad`, `make ir-map-before`, `make ir-map-rebuilt` | the worst static drop per tile instance and for the hub at 1.25 times the virus power, tile and top added, on each rail against 3% (`IR_INPUT`, `IR_TILE_INPUT`, `IR_ACTIVITY`, `IR_BUMPS` and `IR_SCALE` name the inputs), and the same with one bump per rail, an activity without cell pins and no activity file, each of which must fail; `ir-map-before` and `ir-map-rebuilt` build the first or the present grid in place of the finished top's own and run the same map on it. Every map draws a picture of both rails |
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
