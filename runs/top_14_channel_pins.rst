Leaf pins back in the channels: runs tile-13 and top-14
=======================================================

Runs tile-13 and top-14 built both levels in one build folder from the synthesis on, on a new machine with no
earlier build. The tile ran first (its flow unchanged since run tile-12, 11 threads), with the top's synthesis
beside it. The top then ran from its floorplan to its hand-off views with the tile's placed and routed views (4
threads to placement, 14 from the tree on), and the steps of ``make signoff`` ran one by one after it. This is not
the uninterrupted ``make signoff`` from an empty clone that the flow is meant to pass: the stages were started by
hand in order, and two of them ran again after the fixes below.

Pin plan
--------

The die-edge pin plan had not routed in runs top-10 to top-13 (see the specification's Floorplan section), so this
run builds the channel plan (``LEAF_PIN_PLAN`` channel). The pins stage printed::

   Leaf pins: 3152 on M5 in line with their tiles, 0 on M7 over the tiles, 0 along the channels, 9456 in the channels

The top's floorplan check passed on the pins stage and on the stitch stage, with its line on the die-edge target
(``Not met: the inner leaf ports' pins lie in their channels``), and failed on its bad case as it must. Every M7
strap pair is kept, and every tile is clocked at the hub's mean.

Global route: the tiles as blocks
---------------------------------

The first global route of the placed top, with the tiles routed as cells as in runs top-11 to top-13, did not
converge: 278 overflows after 50 iterations, all in the router cell rows at y = 175.6 to 178.4 um, along the
north edges of tiles 0 and 7::

   M4   ... 30
   M5   ... 36
   M6   ... 205
   Total          4389300        639839           14.58%             3 /  3 / 278

Those edges end at y = 178.452 um, and their M5 pins reach 0.192 um into the tile, so a pin's center lies in the
router cell from 177.84 to 178.41 um, which the tile covers completely. As a cell, the tile blocks that router
cell's tracks, and every wire from those pins to its buffer 2.4 um above the tile overflowed. The router cells of
the other tile edges reach 0.05 to 0.44 um past the tile. A global route with the tiles kept as blocks, which
the router connects at their edges, read zero overflow after 5 iterations. The channel plan needs no M7 over the
tiles, so the routing stages now keep them as blocks (``ROUTE_CELL_MASTERS`` empty). A ``-grid_origin`` offset of
the router's grid was also tried and changed nothing in this version of the router.

The same cause lies under part of the die-edge plan's overflow: runs top-12 and top-13 routed the tiles as cells
to give the leaf wires M7 over them, and 572 of run top-13's 1,168 overflows lay at the tile edges.

Routing stage, 14 threads::

   global_route: 1.4 min
   Total          3613596        670252           18.55%             0 /  0 /  0
   global_route: slow setup slack -64.4 ps
   repair: slow setup slack 17.9 ps
   repair: fast hold slack -15.8 ps

The detailed router reached zero violations at its eighth iteration (15,576, 2,206, 1,521, 91, 13, 7, 7, 0) in
62.0 minutes, 26.3 GB at its peak.

Timing ECO: hold
----------------

The ECO's hold repair found 9,698 endpoints under its 20 ps margin (worst -21.7 ps at the fast corner) and stopped
the stage with RSZ-0060 when it reached its limit of 5% of the instances, 2,361 buffers, with the total from
-6,752 ps at -319 ps. With a limit of 10% it stopped at 4,722 buffers and -317 ps. The stage now keeps the buffers
of a repair that reaches its limit and goes on, and the limit is 5% again.

Most of what is left are leaf inputs. The tiles' clock pins arrived up to 25 ps later at the fast corner after
global route than at the tree (u_tile2 at 146.9 ps against 121.7 ps), while the leaf ports' minimum input delay
counts from the hub's mean, so a leaf input bit of u_tile2 reads::

   0.0  242.1 v input external delay
  11.3  253.9 v input593/Y (BUFx2_ASAP7_75t_L)
   0.2  254.1 v u_tile2/leaf_rsp_data[141] (ran_tile)
 152.0  152.0   clock network delay (propagated)
 111.7  271.7   library hold time
        -17.6   slack (VIOLATED)

Each such bit needs about two hold buffers to reach the margin, which is more than the limit allows over the
9,456 leaf input bits of the inner channels and the die edges.

With the 2,361 buffers kept, the ECO's detailed router went on from the routed database: 3,815 violations after
its first iteration and 710 after the second. In the third it stopped the stage before the database was written::

   [ERROR DRT-1231] Pin u_hub.u_rsp_merge.g_tile\[5\].read_pointer\[2\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_hub.u_reorder.head_select\[60\]$_SDFF_PN0_/D does not have access point
   Error: eco.tcl, 127 DRT-1231

Run top-08's ECO stopped in the same way at its fifteenth iteration. The cause of the two pins without access
points was not found in this run. The finish now reads the routing stage's database by default (``TOP_ECO`` 0), so
the top below has no timing ECO, and its hold is the routing stage's.

Sign-off
--------

``make signoff`` then ran every step on this build folder (``SIGNOFF_FLAGS=--record``; its stages were all up to
date, so it built nothing). The tile's sign-off run had already passed once before it, which the step ran again.

::

   signoff_ran_tile             pass  SIGNOFF PASS    26 min
   signoff_ran_top              FAIL  SIGNOFF FAIL    45 min
   xcheck                       pass                   0 min
   scan                         pass                   5 min
   bist                         pass                  15 min
   measure                      FAIL                   0 min
   measure_bad                  pass                   0 min
   measure_final                pass                   0 min
   virus_activity               pass                  21 min
   virus_activity_bad           pass                   3 min
   ir_map                       FAIL                   4 min
   ir_map_bad                   pass                   5 min
   flat_timing                  FAIL                   5 min
   flat_timing_bad              pass                   2 min
   handoff_check                pass                   4 min
   handoff_check_bad            pass                   0 min
   handoff_reports              FAIL                   0 min
   handoff_reports_bad          pass                   0 min

The top's verdict line::

   SIGNOFF FAIL ran_top (not signed off): 22 passed; failed: routing, drc, lvs, levels; open: slack, clocks,
   electrical

Routing, DRC and LVS failed only on their pending rows, written for run top-08's router markers, shorts and DRC
markers, under which nothing failed any more (``nothing fails under the pending row ... remove the row``). The rows
were removed, and ``signoff run --only lvs,routing,drc`` on the same databases passed all three. Levels failed
because the tile's sign-off run started beside the top's and emptied its folder, so the top found no record of
the tile's GDS; ``--only levels`` after the tile's run passed. ``make signoff`` now starts the top's sign-off run
after the tile's.

The own steps that failed:

* ``measure``: the tile's utilization at detailed placement is 63.48% against its window of 57% to 62%, with the
  placement repair's buffers (58.2% at global placement). The top's measurements pass.
* ``ir_map``: hub 3.38% on VDD and 3.69% on VSS at 1.25 times the virus power (112.8 mW at SS), worst at
  u_tile4's clock delay buffer in the hub column. The tile instances read 2.23% to 2.45%.
* ``flat_timing``: hold -25.5 ps at SS in func (tile 1's hub port register into the hub's response entry) and
  -24.0 ps at FF (leaf inputs), -18.0 ps in shift at FF, without the timing ECO.
* ``handoff_reports``: the hand-off reports looked for the netlists in the virus run's log under a line that the
  virus script did not write (``compiling ran_top_tb from the netlist``), so they could not tie the activity to
  the final netlists. The virus script now names them. With that fix, ``make virus-activity`` (457 s with 8
  threads) and both levels' hand-off reports ran again and passed.

Results
-------

.. table::

   ========================================= ================ ================
   Figure (sign-off, extracted)              ran_tile         ran_top
   ========================================= ================ ================
   setup, SS / TT / FF (ps)                  +19.8 / +146.2   +15.5 / +195.7
                                             / +214.9         / +291.5
   hold, SS / TT / FF (ps)                   +27.8 / +15.5    -14.9 / -12.3
                                             / +6.1           / -21.7
   router violations                         0                0
   routing, DRC, LVS                         pass             pass (run again)
   cells placed                              26,334           43,726
   clock slew (ps, limit 60)                 28.1             61.7
   port-register skew (ps, limit 50)         20.3             49.9
   IR drop, sign-off (%)                     0.29             1.80
   power (mW)                                9.44             141.7
   ========================================= ================ ================

Not run or open
---------------

* The timing ECO of the top: its router stopped on DRT-1231; the cause of the two pins without an access point is
  not known. Hold, slew and clock slew at the top are open with it.
* The top's sign-off run was not repeated whole after the pending rows were renewed.
* The comments of ``top_leaf_buffers.tcl``, ``top_floorplan.tcl``, ``top_cts.tcl`` and the tile's constraints still
  give the die-edge plan as the reason for the leaf buffers and the tile's leaf input margin.
* Each tile counts at 11.3 mW in the top's sign-off power, run tile-09's virus power at TT. Run tile-13's virus
  power at SS is 9.62 mW against run tile-09's 9.68 mW; its TT figure was not computed.
