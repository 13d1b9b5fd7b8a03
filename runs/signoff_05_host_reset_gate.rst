make signoff with the host reset gate: run signoff-05
=====================================================

Run signoff-05 built both levels from an empty build folder in a fresh clone on this 15-core machine (47 GB),
which had been replaced since run signoff-04 and held no build. The RTL differs from run signoff-04's in
``ran_host_if`` alone: ``host_req_ready`` and ``host_rsp_valid`` are gated by the raw ``host_rst_n``, and the host
side takes its handshakes from the gated outputs (commit a9bcfe9). Before it, both outputs followed only the
synchronized host reset, so they kept their previous or power-up value for the first two host edges of a host
reset. The constraints bound the new paths from ``host_rst_n`` to both outputs in each mode, and the top's
sign-off configuration lists the raw reset's paths into the host side as a crossing with its reason. The tile's
testbench counts the response latency as the specification defines it (commit 71652f2).

How it ran
----------

The run is three makes in one clone and build folder, none stopped. The tile's make (``ran_tile-handoff``, 11
threads) was started on commit a5cce49 at 16:19, since the tile's RTL, constraints and flow are the same in every
later commit. The top's synthesis and placement (``ran_top-place``, 4 threads) started at 16:29 on commit a9bcfe9,
beside it. ``make signoff SIGNOFF_FLAGS=--record`` started at 17:42 on commit 71652f2, when the tile's make had
ended; its signatures kept every stage that the two makes had built, and it ran the top from its clock tree, both
sign-off runs and every own step. It ran 11,859 s and exited with status 2. From the first make's start to the
last one's end took 4 h 39 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - tile, synthesis to detailed placement
     - 16:23
     - 4
   * - top, synthesis to detailed placement (4 threads, beside the tile)
     - 16:43
     - 14
   * - tile, detailed route (0 violations)
     - 17:27
     - 61
   * - tile, ECO, finish, views and hand-off constraints
     - 17:41
     - 14
   * - top, clock tree (3,923 hold buffers)
     - 17:51
     - 9
   * - top, global route with repairs (5,164 hold buffers)
     - 17:57
     - 6
   * - top, detailed route (0 violations)
     - 18:51
     - 54
   * - top, timing ECO: repairs (727 hold buffers), then 64,927 nets routed afresh (0 violations), one attempt
     - 19:56
     - 65
   * - top, threshold-voltage ECO (22 swaps) and finish
     - 19:58
     - 2
   * - tile sign-off (2 threads), beside the top's detailed route
     - 18:12
     - 30
   * - top sign-off (11 threads), beside the own steps
     - 20:53
     - 47

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile sign-off
     - SIGNOFF PASS (27 passed). Setup +10.7 ps at SS, hold +8.1 ps at FF, clock slew 25.5 ps, 26,430 cells,
       9.45 mW, IR 0.29%, the same as run signoff-04. Response latency 5 cycles (counted as defined; 4 before)
   * - top sign-off
     - SIGNOFF FAIL: 27 passed, slack and clocks failed (below). Setup +14.7 / +189.2 / +279.7 ps (SS/TT/FF),
       hold +22.7 / +12.4 / -4.9 ps, shift setup +324.9 ps, port-register skew 17.0 ps, clock skew 132.8 ps,
       51,930 cells, 6,998.7 um2 of cells, 142.2 mW, IR 1.81%. Crossings pass, with the raw host reset's entry
       printed as listed and not verified
   * - flat timing
     - FAIL: func and shift hold at FF -7.2 ps on 4 endpoints, ``leaf_rsp_valid[25]`` into tile 3; func setup
       +8.5 ps at SS, func hold +10.7 ps at SS, shift setup +497.1 ps
   * - measure
     - FAIL, tile utilization 63.48% (pending row, unchanged)
   * - xcheck, scan, bist, measure_final, virus_activity, ir_map, hand-off checks and every bad case
     - pass. Virus power 111.3 mW at SS. IR map worst 2.456% (u_tile4 VDD), hub 1.63% VDD and 1.42% VSS

Top timing by stage (the stage logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - clock tree, after its hold repair
     - +17.8
     - +4.7
   * - global route, after its repairs
     - -7.8
     - -1.0
   * - detailed route, extracted
     - -7.2
     - -9.7
   * - timing ECO, after its repairs (estimate)
     - +12.1
     - -4.3
   * - timing ECO, routed afresh, extracted
     - +4.5
     - -4.4
   * - threshold-voltage ECO
     - +14.7
     - -4.4

Run signoff-04 had +5.3 ps and +7.5 ps at global route, with 3,162 and 3,426 hold buffers at the tree and global
route. The gate changes a handful of cells in the hub, and placement, the tree and every repair after it came out
differently.

The hold miss
-------------

The one failing hold endpoint is ``u_tile3/leaf_rsp_valid[1]``, driven from ``leaf_rsp_valid[25]`` through its
port buffer alone (``input5078``, BUFx12f SL, 10.8 ps at FF). The input's delay counts from the mean clock
arrival (248.0 ps at FF), tile 3's clock pin arrives at 160.2 ps, and the tile's view asks for 98.8 ps of hold
there. The timing ECO's hold repair left it with RSZ-0064 ("Unable to repair all hold checks within margin"), and
the threshold-voltage ECO found no slower twin that fixes it. A probe on the threshold-voltage ECO's database
gave -3.3 ps with the L twin and -1.4 ps with the R twin, each with over 60 ps of setup left, so a swap alone
cannot close it. The path needs a hold buffer, that is, a routed ECO. Flat timing fails on the same input into
tile 3's mid router A (its pending counter), at -7.2 ps.

The clock slew miss
-------------------

Ten clock pins read over 60 ps at TT. Five of them, up to 78.9 ps, are on ``clock_slew_net_525709``. The global
route stage split ``clknet_leaf_212_core_clk_regs`` for slew: a BUFx4 L (``ROUTE_CLOCK_SLEW_BUFFER``) at (202.9,
21.5) um now drives its seven far pins, among them the clock pin of the SRAM ``u_wcb_data1`` and a tree load cell.
That buffer is too weak for the SRAM's clock pin (25 fF of the net's 35 fF), whose arrival the same repair moved
to 83.6 ps after the mean at SS. A probe on the final database that swapped the buffer to its SL twin cut the slew
at SS by 13%, which is not enough at TT, so the buffer must be larger, which needs routing. The other five, 60.0
to 60.7 ps, are registers of ``u_tag_check`` on ``clknet_3_2__leaf_u_hub.u_tag_check.check_clk``, whose tree
buffer (BUFx12f) lies 20 um from them. (This paragraph first put all ten pins on the slew buffer's net; a later
probe of the typical corner, in run signoff-06's record, found the second net.)

Left open
---------

The top is not signed off in this run. ``signoff run --release`` was not run. The pictures of the routed top and
the IR map in the README are from this run; the first grid's IR map (``make ir-map-before``) was not run again.
