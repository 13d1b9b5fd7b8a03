Timing ECO with the placement estimate on changed nets: run top-16
===================================================================

Run top-16 ran the top's timing ECO and finish again on run top-15's routed top (its detailed route and
extraction were kept), with run tile-13's views, in the same build folder, 14 threads. Then ``make signoff`` ran
on the result with ``SIGNOFF_FLAGS=--record``. The tile was not built again: the routing script's changes since
run tile-13 sit in code paths that the tile's settings leave off (``ROUTE_REPAIR_FROZEN``, ``ROUTE_SLEW_MARGIN``
and ``ROUTE_CLOCK_SLEW_LIMIT`` are unset for it, and its hold repair never reached the buffer limit that the new
``RSZ-0060`` catch handles), so its stages were marked up to date with ``make -t`` instead of being built again.
This is not the uninterrupted ``make signoff`` from an empty clone.

Cause of run top-15's eight hold misses
---------------------------------------

Run top-15's sign-off missed hold on eight endpoints, all fed by ``u_hub.u_wcb.cfg_write_data[34]`` through one
NOR2, by up to 7.2 ps at SS and 2.8 ps at FF, where the ECO's own timing after its repairs had read no hold under
+16.8 ps at SS. Its run record put that down to the new buffers' nets having no wires; that was wrong. The ECO's
repairs were run again on run top-15's routed database up to the hold repair (own probe, same settings) and the
path reported there::

   before: 3 loads, 22.54 fF, slew 225 ps on cfg_write_data[34]/QN
   after the slew repair: 2 loads, 21.66 fF, slew 218.6 ps -> hold slack +126.5 ps at SS
   sign-off on the routed result: 2 loads, 1.38 fF, slew 30.7 ps -> hold slack -7.2 ps at SS

The slew repair had put the register's far loads behind a new buffer. The net kept the whole wire that the
extraction had read for it (the ECO times the extracted wires from a file, and nothing re-estimates a net that a
repair changes), so the hold repair saw the register's output as slow as before, and the eight loads as safe.

The ECO now runs the placement estimate first and reads the extracted wires over it, after the incremental global
route's start (before it, the repair stopped with ``EST-0104 inconsistent parasitics state``). Each net that a
repair changes then gets the placement estimate, and the others keep their extracted wires, as the routing stage
has done since run top-15 (``ROUTE_REPAIR_FROZEN``). The same probe then reads::

   repaired: slow setup slack 11.3 ps
   repaired: slow hold slack 16.8 ps
   repaired: fast hold slack 3.6 ps
   u_hub.u_cfg.g_range[0].limit[2]: hold25709 (BUFx2) after cfg_write_data[34]/QN, +16.84 ps at SS

The ECO's setup margin was raised from 5 to 12 ps: with 5, run top-15's ECO stopped at +6.0 ps at SS by its own
timing and sign-off read +6.1 ps, under the +10 ps aim.

The ECO itself, on run top-15's routed top (14 threads)::

   [INFO RSZ-0038] Inserted 37 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 359 hold buffers.
   repaired: slow setup slack 11.3 ps
   repaired: fast hold slack 3.6 ps
   ECO changed 399 instances and takes the wires off 790 nets
   detailed_route: 44.5 min      (third attempt; 1,415, 487, 475, ... 11, 0 violations)

The three attempts took 6.5, 29.5 and 46.4 minutes (82 in all).

Own timing on its routed, extracted result read hold +16.1 ps at SS and +2.2 ps at FF, and setup -0.9 ps at SS on
``u_hub.u_rsp_merge.out_data[51]``. On that path the setup repair had resized ``fanout19712`` from BUFx3 (SL) to
BUFx4f (L) by the placement estimate of its 12-load net; routed, the new buffer took 108.7 ps where the old one had
taken 102.1 ps, and the path lost 6.9 ps (+6.1 ps on run top-15's result). The estimate of a changed net can thus
read it faster than its routed wire, as the extracted wire alone had read a split net slower.

Threshold-voltage ECO after the timing ECO
------------------------------------------

The finish now reads a further stage (``TOP_ECO=vt``, the default): the timing ECO's result is extracted and the
tile's threshold-voltage ECO (``flow/scripts/eco_vt.tcl``) swaps cells between their R, L and SL twins, which have
the same outline and pins, so no wire changes. Its margins at the top are 12 ps of setup at SS and 3 ps of hold at
FF, with 10% of slew; a swap stays only while the other side keeps its margin or does not get worse::

   before: slow setup slack -0.9 ps
   before: fast hold slack 2.2 ps
   setup round 1: 4 paths under 12 ps, 10 cells one step faster, worst now 12.1 ps
   slew round 1: 5 pins over 288 ps, 3 drivers to SL, 2 pins with no driver to swap
   hold round 1: 2 paths under 3 ps, 1 cells one step slower, worst now 2.5 ps
   after: slow setup slack 12.1 ps
   after: fast hold slack 2.5 ps
   ECO swapped 14 cells

Among the swaps: ``fanout19712`` BUFx4f L to SL, ``u_hub.u_rsp_merge.out_data[51]`` and ``last_grant[4]`` L to
SL, five top hold buffers on leaf inputs R to L (setup), ``hold22114`` BUFx12f SL to L (hold). The swaps took 0.1
minutes; the extraction, the stage and the finish together 2 minutes.

Flat timing: the reference register
-----------------------------------

``make flat-timing`` read the constraints before the parasitics. The top's SDC chooses the register that the port
delays count from (``at_mean_arrival``) when it is read, so the choice was made from clock latencies without
wires: on run top-15, the leaf ports' delays counted from a register at 355.6 ps at SS, where sign-off's count from
one at 465.1 ps. Every leaf input into a tile then read about 110 ps of hold too little: 3,097 endpoints, worst
-48.2 ps (``leaf_rsp_valid[38]`` into ``u_tile4``). The script now reads both levels' SPEF first. On run top-15's
databases it then reads::

   setup func slow: WNS -17.7 ps, TNS -33.6 ps, 4 failing endpoints
   hold func slow: WNS -7.2 ps, TNS -50.7 ps, 16 failing endpoints
   hold func fast: WNS -6.8 ps, TNS -187.0 ps, 81 failing endpoints

The reference is now a register at 478.0 ps at SS: in the flat netlist the mean counts the tiles' registers too,
which sign-off's, with each tile as its timing view, does not, so flat port budgets start 12.9 ps later than
sign-off's. The four setup misses are leaf inputs into clock-gate enables of tiles 2 and 3
(``leaf_rsp_valid[21]`` into ``u_tile2/u_mid_b/g_entry[3].u_gate``), behind three top hold buffers and one tile
hold buffer, whose gate clock arrives 127 ps before the reference. The fast misses are tile 1's hub response
registers into the hub's response entries (below).

The tile's fast view and hold from tile outputs
-----------------------------------------------

On the path ``u_tile1/u_root/hub_rsp_data[26]`` into ``u_hub.u_rsp_merge.g_tile[1].g_entry[3].entry_value[26]``
at FF, sign-off's kind of timing (tile view) reads +8.2 ps and flat timing -6.8 ps. From the tile's clock pin to
the output, the view's arc gives 211.9 ps at the top (its table: 217.7 to 223.5 ps for 1.4 to 5.8 fF), where the
flat netlist gives 196.3 ps; the tile's own session, which writes the view, reads 195.0 ps for the same path with
its early derate and 205.2 ps without derates. The view is written from one corner's Liberty, as it should be;
taking the derates off before writing it changed no value in it. The view's single clock-to-output table is
therefore 13 to 18 ps slower than the tile's shortest path, and the top's hold on the tile outputs reads that much
better than flat timing. This was found and not mended: it needs a fast view written from the tile's shortest
paths, or the top's hold repair held to flat timing on those paths.

DRT-1231 again
--------------

The ECO's router stopped on the same pins as in run top-15, at the same points: attempt 1 in iteration 0 on
``u_hub.u_rsp_merge.g_tile[4].g_entry[0].entry_value[46]/SE`` and ``u_hub.u_reorder.stored[50]/SE``, attempt 2 in
iteration 2 on ``u_hub.u_host_if.u_request_fifo.g_entry[3].entry_data[55]/SI``. Around
``stored[50]`` (1 um either side, one row above and below) no instance was new, resized or moved by the ECO, and
the fill cells that the ECO places again are the same masters at the same places as the routing stage's. The
pins' own nets keep their wires from the first detailed route, which reached them; once those wires are off, the
router finds an access point and routes them. The cause therefore lies in the router's access search on a routed
database, not in the pins', straps' or halo's placement, and was not found further. The stage's retry stands.

Results
-------

``make signoff BUILD=... SIGNOFF_FLAGS=--record`` on the built levels, 80.9 minutes, with the schedule's thread
counts (``build/signoff/summary.txt``)::

   signoff_ran_tile             pass  SIGNOFF PASS    25 min
   signoff_ran_top              FAIL  SIGNOFF FAIL    49 min
   xcheck                       pass                   0 min
   scan                         pass                   4 min
   bist                         pass                  13 min
   measure                      FAIL                   0 min
   measure_final                pass                   0 min
   measure_bad                  pass                   0 min
   flat_timing                  FAIL                   5 min
   flat_timing_bad              pass                   2 min
   virus_activity               pass                  21 min
   virus_activity_bad           pass                   2 min
   ir_map                       pass                   5 min
   ir_map_bad                   pass                   5 min
   handoff_check                pass                   4 min
   handoff_check_bad            pass                   0 min
   handoff_reports              pass                   0 min
   handoff_reports_bad          pass                   0 min

The top's sign-off failed on one item only::

   FAIL  slack        36 of 37 items passed, 109 s
           fail pending/hold/*/*: nothing fails under the pending row ran_top:slack:hold/*/*: remove the row
   SIGNOFF FAIL ran_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed and the top's sign-off run again on the same databases (``signoff run signoff/ran_top.toml
--record -j 11``, 43 minutes)::

   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 2585 s
   SIGNOFF PASS ran_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``measure`` fails on the tile's utilization at detailed placement (63.48% against 57% to 62%, run tile-13's
database, pending). ``flat_timing`` fails in the functional mode, as above::

   setup func slow: WNS -6.8 ps, TNS -10.4 ps, 5 failing endpoints     (leaf_rsp_valid[29] into u_tile3's clock gate)
   hold func slow: WNS -3.4 ps, TNS -8.8 ps, 7 failing endpoints       (u_tile1/u_root/hub_rsp_data[26] into the hub)
   hold func fast: WNS -6.7 ps, TNS -162.2 ps, 70 failing endpoints
   hold shift slow: WNS 15.2 ps; hold shift fast: WNS 0.5 ps

``make ir-map-before`` (not a step of the make) was run on the same top: 4.518% (u_tile4's VSS), the same figures
as run top-15's to the last digit. The hand-off views and reports of both levels were written again in the make
(``ran_top-handoff``; the tile's are run tile-13's, marked up to date) and read back by ``handoff_check``.

.. list-table:: Top, run top-15 against run top-16 (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - setup SS / TT / FF (ps)
     - +6.1 / +197.2 / +290.7
     - +15.1 / +194.9 / +290.7
   * - hold SS / TT / FF (ps), endpoints under 0
     - -7.2 (8) / -1.1 (2) / -2.8 (8)
     - +16.1 / +15.2 / +4.2 (none)
   * - shift setup SS (ps)
     - +321.9
     - +322.9
   * - clock slew at TT (ps, at most 60)
     - 58.3
     - 58.7
   * - port-register skew (ps, at most 50)
     - 37.9
     - 37.7
   * - clock skew (ps)
     - 108.5
     - 109.1
   * - cells (hold buffers in the ECO)
     - 46,878 (360)
     - 46,878 (359)
   * - power over the virus window, TT (mW)
     - 141.9
     - 141.9
   * - sign-off IR drop
     - 1.80%
     - 1.80%
   * - own IR map, worst
     - 2.452% (u_tile4 VDD)
     - 2.452% (u_tile4 VDD)
   * - flat timing, worst
     - hold -48.2 ps (SS, reference chosen without wires)
     - setup -6.8 ps (SS), hold -6.7 ps (FF)
   * - verdict
     - SIGNOFF FAIL (hold)
     - SIGNOFF PASS

What was not done
-----------------

- The tile was not built again, and ``make signoff`` did not run from an empty clone; the top was built from its
  timing ECO on, on run top-15's routed top.
- The tile's fast view was not rewritten from its shortest paths, and the flat timing misses were not repaired.
- The router's DRT-1231 on untouched pins was not explained further.
- ``signoff run --release`` was not run.
