IR maps before and after the grid change
========================================

Run ir-01 is ``make ir-map``, ``make ir-map-before`` and ``make ir-map-rebuilt`` with ``IR_THREADS=4``, in a build
folder whose ``ran_top`` and ``ran_tile`` hold the final databases of runs top-08 and tile-09, and whose virus
activity came from ``make virus-activity`` on those databases (334 s), with the virus bench as it was before its
full-rate change (96.1 mW at SS, against 113.9 mW in run virus-01). The scripts are those of the commit that adds
this record.
These are the best routed databases available, but not signed-off ones: run top-08 is not signed off, and the tile
of the present flow is run tile-12, which no routed top uses yet. The tile's own drop in every row is run tile-09's.

Run top-08's grid keeps every M7 strap pair. The present grid leaves out every second pair over the outer tiles
(u_tile0, u_tile3, u_tile4 and u_tile7), so the map of run top-08 as routed is not the map of the present grid. The
third column rebuilds the present grid on run top-08's database in the same way as the first grid, and is the
nearest figure to the present grid that a routed top gives today.

Result
------

Worst static drop at 1.25 times the virus power (96.1 mW, 120.1 mW scaled), the top's drop at the tile pins and the
tile's own drop added, in percent of the 0.63 V supply. The limit is 3% on each rail.

.. table::

   ========= ===================== ===================== =====================
   Instance  First grid            Run top-08's grid     Present grid
             (``ir-map-before``)   (``ir-map``)          (``ir-map-rebuilt``)
             VDD / VSS             VDD / VSS             VDD / VSS
   ========= ===================== ===================== =====================
   u_tile0   3.644 / 3.109         1.846 / 1.908         1.989 / 2.137
   u_tile1   3.566 / 3.139         1.852 / 1.860         1.859 / 1.874
   u_tile2   3.605 / 3.235         1.884 / 1.882         1.897 / 1.901
   u_tile3   3.550 / 3.240         1.902 / 1.892         2.052 / 2.115
   u_tile4   3.200 / 3.669         2.005 / 1.872         2.212 / 2.576
   u_tile5   3.082 / 3.516         1.950 / 1.800         1.964 / 1.813
   u_tile6   3.186 / 3.548         1.958 / 1.820         1.967 / 1.840
   u_tile7   3.100 / 3.398         1.902 / 1.833         2.101 / 2.534
   hub       4.782 / 4.311         3.693 / 3.368         3.696 / 3.391
   ========= ===================== ===================== =====================

All three maps fail the limit, on the hub, and the targets ended with ``IR MAP FAIL`` as they must. The tile's own
share is 0.478% on VDD and 0.381% on VSS in every row. Lines of the reports::

   Worst: 4.782%, hub VDD, 30.13 mV (hold27359 at 183.1950 68.3100)
   Worst: 3.693%, hub VDD, 23.27 mV (u_tile0_clock_delay121232 at 183.2490 160.1100)
   Worst: 3.696%, hub VDD, 23.28 mV (u_tile0_clock_delay121232 at 183.2490 160.1100)

.. figure:: ../doc/images/ir_map_before.svg

   First grid on run top-08's database (``make ir-map-before``)

.. figure:: ../doc/images/ir_map_after.svg

   Run top-08's own grid (``make ir-map``)

.. figure:: ../doc/images/ir_map_rebuilt.svg

   Present grid rebuilt on run top-08's database (``make ir-map-rebuilt``)

With the first grid every tile is over the limit. The tiles lie between bump columns and draw their current
sideways through one M8 and one M9 strap of each net per pad, so the drop grows along each strip away from the
bumps. With the denser mesh the tiles read 1.8 to 2.6% and the worst point is in the hub column, at the tiles'
clock delay buffers beside the hub ports (``u_tile0_clock_delay121232`` on VDD, ``u_tile3_clock_delay121236`` on
VSS), where the buffers for the port registers of all eight tiles sit close together. Leaving out every second M7
strap pair over the outer tiles costs u_tile4 and u_tile7 up to 0.7 points on VSS, and leaves the hub as it was.

What changed in the grid
------------------------

Run top-04's grid had M7 straps every 10.8 um and the M8 and M9 mesh every 10 um, one strap of each net under
every 16 um bump pad. Its sign-off drop was 2.87% on VDD and 3.76% on VSS at the workload's power, so the mesh
went to 5 um with three straps of each net under every pad, and M7 to 5.4 um, the pitch of the M5 and M6 straps
(run top-05). The hub's and channels' M5 and M6 straps then stop 1 um short of the tiles, because they met 556
tile pins and caused run top-08's router markers (run top-09). Every second M7 strap pair over the outer tiles
was left out to free M7 tracks for the leaf wires that cross them (run top-10).

Rebuilt grids and signal wires
------------------------------

The rebuilt grids keep run top-08's signal routing, so their databases serve the map alone. The grid stage's log
counts the new grid shapes on M1 to M7 that the old grid and the macros' supply pins do not cover::

   first grid:   Grid shapes on M1 to M7: 60069, 160 of them outside the old grid's shapes and the macros' supply pins
   present grid: Grid shapes on M1 to M7: 63882, 281 of them outside the old grid's shapes and the macros' supply pins

A KLayout comparison of the rebuilt databases' DEF, run once outside the flow, found 25 overlaps of the first
grid's shapes with signal wires, all on M6 and 0.003 um2 in all, and none for the present grid. These overlaps
short nothing in the map, which reads only the supply nets.

Times and what was not run
--------------------------

``make ir-map`` took 226 s, ``make ir-map-before`` 270 s and ``make ir-map-rebuilt`` 337 s, one after the other
with 4 threads. ``make ir-map-bad`` ran on the same folder and failed on each of its three bad inputs, as it must.
No map has run on a signed-off top, and the tree stage's spacing of the tiles' clock delay buffers, which aims at
the hub's hot spot, is not in run top-08.
