# Albatross-RAN

Albatross-RAN is the register access network of a 51.2 Tb/s switch ASIC. It carries 64-bit register reads and
writes from the management complex's 128-bit host port to the 64 leaf ports of the packet pipelines, and returns
read data in host order. `ran_top` holds the hub (host interface with two asynchronous FIFOs, write-combine buffer,
tag table, reorder buffer, memory BIST and five SRAMs) and eight copies of the hardened tile `ran_tile`, a
pipelined router tree that serves eight leaf ports. Both levels are implemented in ASAP7 for 1.0 GHz.

<img src="doc/images/ran_top_placed.png" width="600" alt="ran_top after detailed placement">

`ran_top` after detailed placement: the hub column with its SRAMs in the middle, four tiles on each side.

**Status: not signed off.** Both levels are placed at full size. The tile has a first clock tree and global route
(run tile-04), and its detailed routing has not converged yet. The top's clock tree, routing at both levels, GDS,
the IR maps and the full sign-off runs are not built yet.

## Targets and results

Figures come from the runs named: the tile's from commit 2949619 (run tile-03), the top's from commit b71f860 (run top-02), both with 4 threads. The renaming of the scan output buffers in b71f860 and the later changes to checks, benches and documents do not move these figures. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and the specification's uncertainty, placement parasitics and ideal clocks.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | tile setup slack +19.5 ps, top +17.8 ps, TNS 0 (placed) | `runs`: tile-03, top-02 |
| Hold | slow and fast corner | +8.0 ps tile, +30.2 ps top at the slow corner; fast corner not run | tile-03, top-02 |
| Tile cells | 24,000 planned, 48,000 ceiling | 21,609 synthesized, 23,089 placed, `MID_RSP_ENTRIES` = 8 | tile-03 |
| Hub cells | 14,000 planned, 28,000 ceiling | 27,383 synthesized | top-02 |
| Tile outline | 5:1 strip at 58% | 180.9 x 36.18 um, 58.2% at the floorplan, 60.5% placed | tile-03 |
| Channels between tiles | at most 10 um | 9.71 to 9.90 um | top-02, `make measure` |
| SLVT share | at most 28% of cells | 16.2% tile, 8.3% top | tile-03, top-02, `make measure` |
| Scan chains | 8 per tile, 4 hub core, 1 hub host | 8 of 722 to 723 flops per tile; top 13 chains shift correctly | `make scan` |
| Responses per 1,000 cycles (one mid router) | at least 1,000 | 1,000 | `signoff run --only bench`, tile |
| Response latency, leaf port to hub port | at most 7 cycles | 4 | same |
| Responses per 1,000 cycles at 2 entries | at least 500 | 500 | `make entries` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20, top 30 and 20 | `make ci` |
| Line and branch coverage | 90% | tile 100% and 100%; top not measured | `make ci` |
| IR drop | 0.5% tile, 1.9% top at virus power | not measured | open |
| DRC, LVS, routing, antennas | clean | not run | open |

## Open

- Detailed routing of the tile (15,674 violations after the first pass, run tile-04), the top's clock tree and
  routing, GDS and the full `signoff run` at both levels, in both modes and at both corners.
- The power-virus activity is produced by both benches (`+test=workload`), but no power or IR analysis has run.
- The hub is 27,383 cells against the plan's 14,000. The per-tile response FIFOs, the reorder buffer's valid and
  status flip-flops and the host FIFOs hold most of its 8,112 flip-flops.
- 48 of the 64 leaf ports end on M7 pins inside the channels between tiles (see the integration notes). Routing
  them to the die edge is not built yet.
- The farthest leaf register of the tile is 69.3 um from its pin against the plan's 60 um. It is listed in
  `signoff/pending` and the floorplan check prints it as OPEN.
- Flat timing across the hierarchy is not written yet. Port-register skew is judged by the sign-off command's
  clock check once the clock trees exist, so the project has no script of its own for it.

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
| `make ran_tile-views` | the tile's abstract LEF and Liberty views for the top |
| `make ran_tile-cts`, `make ran_tile-route`, `make ran_tile-final` | the tile's clock tree, routing, and final database and GDS, under `build/ran_tile_route` |
| `make scan` | the scan shift simulation through every chain of both placed levels |
| `make measure`, `make measure-bad` | SLVT share, utilization and channel width of the placed levels, and the same on broken copies |
| `make xcheck` | the four-state reset simulation of both levels |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Documents

- `doc/specification.rst`: the specification and user guide.
- `doc/interface.rst`: ports, transfers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/protocol_models.rst`: the Murphi models.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and their records.
