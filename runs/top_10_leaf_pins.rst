Leaf pins on the die edge
=========================

Runs top-10 and top-11 built the top's pin plan with every leaf port on the die edge (specification, Floorplan)
and judged it at the pins stage and at global route. Each ran in a build folder of its own from the top's
synthesis of run top-06, with the placed and routed views of run tile-09's tile, 4 threads, and stopped at or
during global route. None was routed in detail.

Cause
-----

In run top-08, 48 of the 64 leaf ports ended on M7 pins inside the channels, where chip integration cannot reach
them (design review cases 11 and 21). The wires of a channel can leave only over the tiles on M7, since the tiles
own M1 to M6, or along the channel's horizontal tracks. Three leaf edges of 788 pins each cross an outer tile, and
a channel has about 535 free M2, M4 and M6 tracks at the stack's outer end.

Trials (run top-10)
-------------------

.. table::

   ====== ================================== ============================ ============================================
   Trial  M7 straps over the tiles           Pins along the channels      Result
   ====== ================================== ============================ ============================================
   1      every pair, 5.4 um (2,075 free     143 per tile edge, M4 and M6 1,935 wires over an outer tile: the pin
          tracks a tile column)                                           plan moved pins up to 168.5 um (mean
                                                                          16.1 um) from their tiles. Stopped.
   2      every second pair over both tile   as trial 1                   Pins within 2.6 um. Global route found no
          columns (2,445 free)                                            M7 over the tiles (below). Stopped.
   3      every second pair over the outer   160 per tile edge, M2, M4    Pins within 2.6 um; 17,345 overflow before
          tiles and their inner channels     and M6                       the congestion iterations, still iterating
                                                                          at iteration 21 after 50 minutes. Stopped.
   ====== ================================== ============================ ============================================

What each trial showed:

* Trial 1: the tile's leaf pins put up to 13 wires per um over an outer tile, against 11.5 free M7 tracks per um
  beside straps every 5.4 um. Pins on M2 placed by ``place_pin`` were snapped to one of M2's track patterns and
  moved up to 21 um along the edge, so channel pins are now made in the database.
* Trial 2: the global router counted M7 over the tiles as blocked (601,035 M7 resources against 1,875,193 with the
  tiles routed as cells): it takes the layer above a block's top obstruction as unreachable when that is the top
  routing layer. The leaf wires then went on M5 and M3 over the tiles (419,001 and 115,520 overflow before the
  iterations). The routing and ECO stages now route the tiles as cells. The own IR map at a uniform input activity
  of 0.5 (an upper bound) read 9.82% on u_tile4's VSS against 6.80% with every strap pair.
* Trial 3: the own IR map read 9.80% on u_tile4's VSS and 7.84% on u_tile0's, the inner tiles unchanged (6.35 to
  6.74%). A review of the trial found that the stitch stage buffered the 4,992 leaf inputs again (``buffer_ports``)
  and that these buffers' wires left their M7 tracks: 1,779 of the 1,793 nets in the vertical overflow over the
  outer tiles. It also found the leaf inputs of the inner tiles at -31.6 ps at the slow corner, since the 86 um
  wire from the die edge falls in the same 400 ps budget at both levels, and 12 leaf ports split between two die
  edges. The hub's scan wires were 66,500 um, since the stitch stage of that commit zig-zagged across each branch.

Fixes that followed: the stitch stage buffers only the scan inputs and walks each branch from the nearest flop
(25,500 um of hub scan wire); whole leaves leave along the channels; the tile closes its leaf inputs 50 ps early.

The plan (run top-11)
---------------------

Run top-11 is the plan as committed at d4b6178 with the stitch stage of 64ebc3a: every second M7 strap pair over
the outer tiles, one whole leaf per tile edge along the channels (2,364 pins on M2, M4 and M6), 7,092 pins on M7
and 3,152 on M5. The pin plan put every M7 pin within 2.6 um of its tile pin, and the top's floorplan check passes
on its pins stage (``pins/leaf/inner`` and ``pins/leaf/outer``).

.. table::

   ================================= ==================== ===================
   Figure                            top-11               top-06
   ================================= ==================== ===================
   cells after repair at placement   27,215               39,872
   hold buffers at the tree          2,640                6,768
   cells after the tree              32,030               48,844
   setup after the tree, slow        -36.5 ps             +9.2 ps
   hold after the tree, fast         -4.7 ps              -0.6 ps
   overflow before the iterations    22,441               3,575
   M7 / M6 overflow                  1,460 / 14,152       133 / 49
   ================================= ==================== ===================

The cells fell by the 12,608 leaf port buffers. The worst setup paths after the tree are the leaf inputs of the
inner tiles, timed with run tile-09's views, whose leaf inputs were not closed early. Of the hold buffers, 1,379
sit on leaf input nets, 1,121 of them beside the tile pin.

The tree stage was run again on the same placement with run tile-11's views, whose leaf inputs close 50 ps early,
and with the tree stage of commit 99fb622, which steps each tile's clock delay buffers 3 um apart into the hub
column: setup after the tree -21.0 ps at the slow corner (TNS -22.4 ps), hold -0.6 ps at the fast corner, 33,233
cells. The worst path is now in the hub, from the write-combine buffer's ``issue_error`` into a response merge
entry (-48.8 ps before repair); the leaf inputs no longer lead.

Global route before its congestion iterations still overflowed M7 by about 1,200 over each outer tile: the pin
plan fills a routing cell up to its free tracks, and where all three leaf edges overlap, in the quarter of an
outer tile nearest the hub, the wires take 13 of 13.5 free tracks per um, so any other wire there overflows. M6
overflowed in the hub column beside the SRAMs as it did before the change (1,740 against 1,338 in run top-06's
tree database), and along the channels' outer ends where the escaping leaves run. With its congestion iterations, global route ran 41 of its 50 in 2 h 20 min with 4 threads,
each slower than the last (about 7 minutes by then), and had not finished when the run was stopped, so this run
has no global-route overflow, timing or wire length after its iterations. Run top-06's global route ended its
iterations in 1.6 minutes.

The IR drop of this grid at 1.25 times the virus power was not run, since the own map needs the routed top.
