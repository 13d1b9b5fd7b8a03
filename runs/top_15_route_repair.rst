Repairs on the global routes and the IR map's tile view: run top-15
===================================================================

Run top-15 built ``ran_top`` again from its clock tree, on run top-14's placed top and run tile-13's routed tile
views, in the same build folder, with 14 threads from the tree on. The tile was not built again: its stages read
none of the new settings (the new steps of the routing stage and the timing ECO's retry run only where the top sets
them), and its routing stage was kept with make's ``-o`` on its signature. This is not the uninterrupted ``make
signoff`` from an empty clone.

The hub's IR drop: the wrong tile view
--------------------------------------

Run top-14's own IR map put the hub's worst drop, 3.69% on VSS, at the last clock delay buffer in front of each
tile: 16 to 18 mV there against 4 to 7 mV elsewhere in the hub column (20 um bins of the top's VSS map). The map read
the tile's Liberty from the top's platform list, which names the view written at the tile's detailed placement,
before its clock tree. That view's ``core_clk`` pin carries the tile's whole register clock load, 547.4 fF; the
routed tile's view, which sign-off reads, gives 2.45 fF. The top's last delay buffer before each tile therefore
switched 547 fF at the clock's rate. The map now reads the routed tile's slow view (``IR_TILE_VIEW``). On run
top-14's and tile-13's databases, same activity, bumps and scale (``make ir-map``, 4 threads)::

   Virus power: 110.9 mW (hub cells 18.9 mW, 5 SRAMs at 3.0 mW, 8 tiles 77.0 mW), 138.6 mW scaled
   hub            42.36     1.726       -    1.726      1.406       -    1.406
   Worst: 2.453%, u_tile4 VDD, 15.45 mV
   IR MAP PASS: worst static drop 2.453% within 3.00% on each rail

.. list-table:: Own IR map at 1.25 times the virus power on run top-14's databases, worst drop in % of 0.63 V
   :header-rows: 1

   * - Tile view
     - hub VDD
     - hub VSS
     - worst tile instance
     - hub cells' virus power
   * - placed tile (547 fF clock pin), run top-14
     - 3.376
     - 3.687
     - 2.453 (u_tile4 VDD)
     - 20.8 mW
   * - routed tile (2.45 fF), this run
     - 1.726
     - 1.406
     - 2.453 (u_tile4 VDD)
     - 18.9 mW

The tiles' rows do not change, since each tile's own drop comes from the tile's database and its share of the
top's drop from the tiles' power. The grid was not changed.

Tree stage: port registers
--------------------------

Sign-off holds each register on a port path within 50 ps of its clock's mean at every corner. Run top-14's worst
was 49.9 ps at SS: ``u_hub.u_issue.g_tile[0].request[112]``, the last register of scan chain 11, which drives
``scan_out[11]``, timed in the functional mode as well. The tree stage now gives a register on a path from or to a
port with a budget or a scan port a clock buffer in front of it while it is more than 20 ps ahead of its clock's mean
at SS (up to three). It found 1,142 such registers (1,134 on the host clock, 8 on the core clock) and buffered two::

   Port register u_hub.u_issue.g_tile[0].request[112]$_DFF_P_/CLK: -36.2 ps from the mean at the slow corner, 1 clock buffers, now -11.7 ps
   Port register u_hub.u_host_if.u_response_fifo.g_entry[7].entry_data[49]$_DFF_P_/CLK: -22.0 ps from the mean at the slow corner, 1 clock buffers, now +3.1 ps

A first version took every register reached from any input (8,193, reset and scan enable included) and buffered clock
gates too; it was stopped before its database was written.

Routing stage: slew, clock slew and hold on the global routes
-------------------------------------------------------------

Run top-14 repaired only setup on the global routes and left slew (188 pins over 320 ps at SS after extraction) and
hold (-21.7 ps at FF) to the timing ECO. The routing stage now repairs, between the first global route and the
incremental one: slew with a 10% margin, clock nets whose register clock pins read over 66 ps on the slow corner's
estimate (the estimate ranked run top-14's worst clock pins first: 74.8 ps where sign-off read 61.7 ps at TT),
setup, and hold with a 12 ps margin (run top-14's global routes read -15.8 ps at FF where sign-off read -21.7 ps).

Three attempts at the hold repair:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Parasitics of the repair
     - Outcome
   * - 1
     - the global routes, live, with incremental global routing
     - each pass legalized and routed the changed nets again; ten passes placed about 500 buffers in about 16
       minutes for 2,512 endpoints; stopped
   * - 2
     - the global routes, live, without incremental routing
     - the same, four passes in 8 minutes; stopped
   * - 3
     - the global routes' estimate written to a file per corner and read back (``ROUTE_REPAIR_FROZEN``), changed
       nets by the placement estimate
     - 2,687 buffers for 2,685 endpoints in 2.6 minutes, then the changed nets routed incrementally

Attempt 3's log::

   frozen: slow setup slack -54.5 ps
   frozen: fast hold slack -16.0 ps
   [INFO RSZ-0038] Inserted 76 buffers in 47 nets.
   Clock net clknet_3_7_0_u_hub.u_rsp_merge.g_tile\[0\].g_entry\[1\].entry_clk: a buffer at 229.216 84.712 drives 4 far pins
   [INFO RSZ-0032] Inserted 2687 hold buffers.
   repair: slow setup slack 1.0 ps
   repair: fast hold slack -2.1 ps
   repair: 46495 cells, 61119.4 um2 of cells, 98.8 um2 of taps, core 78488.9 um2, utilization 78.0%, SLVT 8.0%

The hold that the repair could not take lies on leaf inputs of the inner tiles 2 and 3 (``leaf_rsp_valid[6]`` and
``[1]``): their window is narrow, since the same pins' setup at SS is within a few ps (``u_tile3/leaf_rsp_valid[5]``
+1.0 ps on the global routes), and those tiles' clock pins arrive 15 to 18 ps after the hub's mean once routed
(the tree stage's estimate put them 3 to 12 ps after it; the level-one clock net to their leaf buffer took 69.5 ps on
the global routes against 47.7 ps estimated).

The detailed router started from these routes and reached zero violations at its seventh iteration (15,467,
2,431, 1,527, 58, 4, 4, 0) in 57.5 minutes.

On the routed database, extracted (own timing, the finish's parasitics)::

   final: slow setup slack -6.9 ps     (u_hub.u_rsp_merge.out_data[19])
   final: fast hold slack -10.2 ps     (5 endpoints under 0: leaf_rsp_valid[6], [1] of tiles 2 and 3, [4] of tile 2)
   max slew: 26 pins over 320 ps, worst _26720_/A at 344.7 ps

Timing ECO
----------

The ECO reads the extracted routing stage and repairs slew (10%), setup (5 ps) and hold (8 ps margin)::

   [INFO RSZ-0038] Inserted 36 buffers in 27 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 361 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 360 hold buffers.
   repaired: slow setup slack 6.0 ps
   repaired: fast hold slack 3.6 ps
   ECO changed 398 instances and takes the wires off 786 nets

Its router stopped on DRT-1231 in each of the first two attempts, on pins of nets that the ECO had not touched, two
of them scan-enable pins:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped
     - Pins without access point
   * - 1
     - iteration 0, at 20%
     - ``u_hub.u_rsp_merge.g_tile[4].g_entry[0].entry_value[46]/SE``, ``u_hub.u_reorder.stored[50]/SE``
   * - 2
     - iteration 2, at 60% (1,417, 493 violations before)
     - ``u_hub.u_host_if.u_request_fifo.g_entry[3].entry_data[55]/SI``
   * - 3
     - did not stop: zero violations at its seventh iteration (1,417, 493, 476, 46, 2, 2, 0), 46.9 minutes
     - none

Each attempt takes the wires off the nets of every pin listed by the earlier ones, so the router routes them from
their pins. The stage keeps each failed attempt's log (``eco_attempt1.log``, ``eco_attempt2.log``).

On the ECO's result, own timing with the finish's parasitics read setup +6.1 ps at SS and hold -2.7 ps at FF on 8
endpoints (the ECO's own timing had read +3.6 ps, with its new buffers' nets unrouted).

Sign-off
--------

``signoff run signoff/ran_top.toml --record -j 10`` on the finished top (46 minutes, beside the virus run, the IR
map, scan and BIST)::

   SIGNOFF FAIL ran_top (not signed off): 26 passed; failed: clocks, electrical; open: slack
   fail pending/slew/*/*: nothing fails under the pending row ran_top:electrical:slew/*/*: remove the row
   fail pending/slew/*/TT: nothing fails under the pending row ran_top:clocks:slew/*/TT: remove the row
   fail hold/func/SS: -0.007206 ns (at least 0), u_hub.u_wcb.cfg_write_data[34]$_DFF_P_/QN to
        u_hub.u_cfg.g_range[0].limit[2]$_DFF_P_/D; 8 of 22648 endpoints miss, by 0.04054 ns in all
   fail hold/func/FF: -0.00275 ns (at least 0), ... 8 of 22648 endpoints miss, by 0.01402 ns in all

The two failed checks failed only on pending rows with nothing left under them, which are now removed. Hold stays
open; the 8 endpoints are one net: ``cfg_write_data[34]`` drives a NOR2 into the eight range-limit registers, whose
gated clock (``u_cfg.g_range[*].u_range_gate``) arrives about 105 ps after the launching register's at SS.

.. list-table:: Top, run top-14 against run top-15 (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - top-14
     - top-15
   * - setup SS / TT / FF (ps)
     - +15.5 / +195.7 / +291.5
     - +6.1 / +197.2 / +290.7
   * - hold SS / TT / FF (ps), endpoints under 0
     - -14.9 (3) / -12.3 (75) / -21.7 (1,061)
     - -7.2 (8) / -1.1 (2) / -2.8 (8)
   * - slew over the Liberty limit
     - 188 pins at SS, worst 430.1 ps
     - none
   * - clock slew at TT (ps, at most 60)
     - 61.7
     - 58.3
   * - port-register skew (ps, at most 50)
     - 49.9
     - 37.9
   * - clock skew (ps)
     - 97
     - 108.5
   * - cells
     - 43,726
     - 46,878
   * - power over the virus window, TT (mW)
     - 141.7
     - 141.9
   * - sign-off IR drop
     - 1.80%
     - 1.80%
   * - own IR map at 1.25 times the virus power, worst
     - 3.69% (hub VSS, placed tile view)
     - 2.45% (u_tile4 VDD); hub 1.73% / 1.41%
   * - routing, DRC, LVS, levels
     - pass
     - pass (DRC on 168 of 836 windows)

Own steps on the finished top: ``make virus-activity`` passes (300 ns window, 0.800 broadcasts and 0.053 leaf
responses per core cycle per tile, 111.0 mW at SS by the own map); ``make ir-map`` passes (2.452%, u_tile4's VDD);
``make ir-map-before`` fails as the first grid must (4.518%, u_tile4's VSS; table in the README); ``make scan``
passes (40 checks); ``make bist`` passes (clean run, and the stuck-at model fails u_wcb_data1); ``make
measure-final`` passes (SLVT 7.99% of 46,878 cells at the top). ``make flat-timing`` fails: func hold -48.2 ps at
SS (leaf_rsp_valid[38] into a u_tile4 register; +21.6 ps in shift mode) and -6.8 ps at FF; shift passes. The
hand-off steps were not run on this top.

What was not done
-----------------

- A second ECO round for the 8 hold endpoints.
- The tile was not built again, and ``make signoff`` did not run whole or from an empty clone.
- Why the ECO's router finds no access point on pins of untouched nets (three in this run) was not found; the
  stage works round it by routing those nets again from their pins.
