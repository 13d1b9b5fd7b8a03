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
