Closing ECO on the routed top: run signoff-06
=============================================

Run signoff-06 adds the closing ECO stage (``make ran_top-eco-close``, commit 48e1f3b) to run signoff-05's build
folder and runs ``make signoff SIGNOFF_FLAGS=--record`` on it. Every stage up to the threshold-voltage ECO, and
the whole tile, are run signoff-05's, kept by their signatures; the closing ECO, the finish, the top's hand-off and
every sign-off step ran again.

Why a closing ECO
-----------------

Run signoff-05's top missed two sign-off items, and neither could be closed without new cells and routing:

- hold at FF, -4.9 ps, at ``u_tile3/leaf_rsp_valid[1]`` behind the port buffer of ``leaf_rsp_valid[25]``. The
  slowest twin of that buffer gives -1.4 ps.
- clock slew at TT, over 60 ps on ten register clock pins of two clock nets. A probe that loaded the typical
  corner on the threshold-voltage ECO's database with the timing ECO's extracted wires read the sign-off
  command's worst pin to the digit (78.905 ps) and found:

  .. list-table::
     :header-rows: 1

     * - Net
       - Driver
       - Clock pins over 60 ps
       - Slew with a larger driver, present wires (ps)
     * - ``clock_slew_net_525709``: five ``u_wcb`` registers, the SRAM ``u_wcb_data1`` (59.3 ps) and a tree load
       - the global route stage's slew buffer, BUFx4 L, 78.9 ps
       - 5
       - BUFx6f 54.7, BUFx8 46.2, BUFx12 36.2, BUFx16f 30.4
     * - ``clknet_3_2__leaf_u_hub.u_tag_check.check_clk``: eight ``u_tag_check`` registers and a tree load
       - tree buffer BUFx12f at (223.0, 91.9) um, 20 um from its registers at (202 to 208, 100 to 108) um;
         17.2 fF of wire
       - 5 (60.0 to 60.7 ps)
       - BUFx16f 59.0

  The second net's wire, not its driver, is what is slow, so its driver moves to its registers.

The stage (``flow/scripts/eco_close.tcl``) reads the threshold-voltage ECO's database with the timing ECO's
extracted wires at SS, TT and FF. It puts a buffer in front of each endpoint under 5 ps of hold at FF, the fastest
of BUFx2 SL, L and R that reaches 5 ps with 15 ps of setup left at SS; then it gives each clock net with a register
or macro clock pin over 57 ps at TT the smallest larger driver that reads 50 ps or less on the present wires, or,
where none does, moves its driver to the centre of the net's clock pins. The new, resized and moved cells are
legalized with every other cell locked, only their nets lose their wires, and the detailed router routes them from
the routed database.

What it changed
---------------

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate before and after, by the stage's log
   * - ``close_hold_buffer_031691`` (BUFx2 SL) in front of ``u_tile3/leaf_rsp_valid[1]``, at (108.0, 43.2) um
     - hold -4.4 to +14.4 ps at FF, setup +73.3 to +33.5 ps at SS
   * - ``close_hold_buffer_131692`` (BUFx2 SL) in front of ``u_tile3/leaf_rsp_valid[4]``, at (63.9, 42.7) um
     - hold +3.8 to +10.7 ps at FF, setup +42.9 to +30.0 ps at SS
   * - ``clock_slew_buffer_525709`` BUFx4 L to BUFx8 L, in place
     - 78.9 to 46.2 ps at TT
   * - ``clkbuf_3_2__f_u_hub.u_tag_check.check_clk`` (BUFx12f L) moved from (222.3, 91.8) to (203.6, 102.9) um
     - not timed before routing (60.7 ps before)

The legalizer moved the four cells by 3.1 um at most. Eight nets lost their wires.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - closing ECO, first start (stopped by hand in its router's second iteration, since the script was then
       changed so that it finds each hold buffer by its net: ``insert_buffer`` appends a number to the name that it
       is given; the edits were the same)
     - 22:48
     - 29
   * - closing ECO, edits and legalization (15 threads)
     - 22:51
     - 2
   * - closing ECO, attempt 1: the router's iterations 0 and 1 (502 and 452 violations), then DRT-1231 at the start of
       iteration 2 on ``u_hub.u_host_if.u_request_fifo.g_entry[0].entry_data[88]$_DFF_P_/SI``, a scan input on a
       net that the ECO did not touch
     - 23:29
     - 38
   * - closing ECO, attempt 2, with that net's wires taken off too: 502, 452, 451, 3, 2, 2 and 0 violations
     - 00:08
     - 39
   * - ``make signoff SIGNOFF_FLAGS=--record``: finish, the top's hand-off, both sign-off runs and every own step
     - 01:32
     - 84

The router's first iteration found 502 violations, mostly metal spacing on M1 (107) and M2 (343), on a database
that the timing ECO's router had left at zero and that the threshold-voltage ECO changed only in masters of equal
outline. Their cause was not found; the timing ECO's runs in ``changed`` mode met the same (README, Open).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile sign-off
     - SIGNOFF PASS (27 passed), run signoff-05's figures: setup +10.7 ps at SS, hold +8.1 ps at FF
   * - top sign-off (49 minutes, 11 threads)
     - SIGNOFF PASS (29 passed). Setup +13.6 / +191.2 / +279.6 ps (SS/TT/FF), hold +20.5 / +16.3 / +5.4 ps, shift
       setup +324.6 ps, clock slew 55.7 ps at TT with no pin over 60 ps, port-register skew 16.8 ps, clock skew
       114.2 ps (132.8 ps in run signoff-05), 51,932 cells, 6,998.9 um2 of cells, 142.2 mW, IR 1.81%. DRC, LVS
       and routing pass
   * - flat timing
     - pass: func setup +6.0 ps at SS (``leaf_rsp_valid[38]`` to a clock gate enable in tile 4; +8.5 ps in run
       signoff-05) and +280.5 ps at FF, func hold +10.9 ps at SS and +3.1 ps at FF (``leaf_rsp_valid[33]`` into
       tile 4), shift setup +497.1 ps, shift hold +29.9 ps at SS and +3.1 ps at FF
   * - measure
     - FAIL, tile utilization 63.48% (pending row, unchanged)
   * - xcheck, scan, bist, measure_final, virus_activity, ir_map, hand-off checks and reports, and every bad case
     - pass. Virus power 111.3 mW at SS; IR map worst 2.456% (u_tile4 VDD), the same figures as run signoff-05;
       SLVT 14.8% (tile) and 6.9% (top)

The hold endpoint that failed in run signoff-05 is no longer among the worst; the worst hold at FF is now
``u_tile4/leaf_rsp_valid[1]`` at the top (+5.4 ps), which the stage left, since it was over its 5 ps margin.
``runs/signoff.csv`` was renewed by ``--record``: the top's setup, hold, power, cell area and wire length changed.

A probe on the finished top at SS, TT and FF (the stage's timing, on the final SPEF) read setup +14.1 ps at SS,
hold +5.9 ps at FF (``u_tile4/leaf_rsp_valid[1]``, which the ECO did not touch) and 55.7 ps as the worst register
clock pin at TT (``u_rsp_merge`` tile 0 entry 3, unchanged).

Release runs
------------

After ``make signoff``, in the same build folder and with the renewed ``runs/signoff.csv``: ``signoff run
signoff/ran_top.toml --release -j 10 --out build/signoff/release/ran_top`` said SIGNOFF PASS (30 passed) in about
49 minutes, and ``signoff run signoff/ran_tile.toml --release -j 2 --out build/signoff/release/ran_tile`` SIGNOFF
PASS (28 passed) in about 29 minutes, the two side by side (times from the start and the logs' last write).

Left open
---------

- The clock pins of two clock gates, ``u_hub.u_rsp_merge.u_output_gate.u_icg`` and ``u_local_gate.u_icg``, read
  70.2 and 69.8 ps at TT, on ``delaynet_60_core_clk``, whose BUFx12f drives them over 14 um and a third clock gate
  the other way. The sign-off command counts register and macro clock pins (8,120 pins) and passes them; the
  closing ECO leaves clock gates alone, since moving that buffer to them would put the third gate at the end of
  the long wire.
- The first start of the stage was stopped by hand; its log is not in the repository.
