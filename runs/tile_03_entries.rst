Tile size: response entries per mid router
==========================================

The specification plans 24,000 cells per tile and lets ``MID_RSP_ENTRIES`` take any value from 2 to 8. At the
first synthesis (ORFS, slow corner, hierarchy kept) the tile came to 17,147 cells at the planned 4 entries. Each
entry adds a 76-bit response word and its select logic in both mid routers, so the parameter is the one lever that
moves the size without padding or cutting function.

.. table::

   ================== ================= =============== ============== ========== ==========
   MID_RSP_ENTRIES    Synthesized cells Placed cells    WNS (ps)       Utilization SLVT
   ================== ================= =============== ============== ========== ==========
   4                  17,147            18,673          +18.4          59.5%      14.3%
   8                  21,609            23,089          +19.5          60.5%      16.2%
   ================== ================= =============== ============== ========== ==========

8 entries come nearest to 24,000 cells and still place with positive slack, so the tile is built with 8. The tile
then returns one response per cycle with room to spare. The rate at 2 entries, one response every two cycles, is
still measured by the entries test.

The placed run's summary and its worst setup path, from the flow's report stage:

::

   detail_place cells 23089 cell_area_um2 3794.8 utilization_pct 60.5 slvt_pct 16.2 setup_slack_ps 19.5 tns_ps 0.0 hold_slack_ps 8.0
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_root/g_fifo[4].word[9]$_DFF_P_
                                    19.47   slack (MET)

The floorplan check on this placement finds the farthest leaf register 69.3 um from its pin, against the plan's
estimate of 60 um. Each of the 8 shared response entries of a mid router takes data from four leaf ports on both
long edges, so its registers sit between them. The leaf port paths still meet their 400 ps budget at placement.
The item is listed as a miss and the check prints it as OPEN.
