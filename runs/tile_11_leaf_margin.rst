Tile with its leaf inputs closed early
======================================

Run tile-11 rebuilt the tile from run tile-09's global placement with the stitch stage of commit 64ebc3a (each
clock-gate branch walked from the nearest flip-flop, branches ordered by their centroids) and the tile's flow
timing its leaf inputs 50 ps later than their budget (``LEAF_INPUT_MARGIN``), so that the top's wire from the die
edge fits in the leaf inputs' 400 ps (design review case 25). It used 4 threads for placement and 8 for the clock
tree and routing, and was signed off with ``signoff run signoff/ran_tile.toml -j 6`` in a clone of commit 86d5d5b
whose build folder held this run.

Result
------

.. table::

   ================================= ====================== ======================
   Figure                            tile-11                tile-10
   ================================= ====================== ======================
   scan wire (flop to flop)          16,028 um              29,513 um
   hops between branches             60                     60
   hold buffers at the tree          518                    459
   setup after global route repair   +8.8 ps (leaf inputs   +3.5 ps
                                     timed 50 ps late)
   detailed route                    61.6 min, 8 threads    80.0 min, 6 threads
   setup, func, SS                   +14.7 ps               +10.8 ps
   hold, func, FF                    -1.0 ps (1 endpoint)   +5.7 ps
   leaf inputs, setup SS / hold FF   +62.6 / -0.9 ps        +18.4 / +5.3 ps
   leaf outputs, setup SS / hold FF  +338.8 / +32.3 ps      +329.6 / +32.0 ps
   slew                              3 pins over, worst     none over, worst
                                     402.6 ps               302.4 ps
   wire length                       195,970 um             210,855 um
   power at the workload             9.44 mW                9.47 mW
   ================================= ====================== ======================

The leaf figures come from OpenSTA on the final database and SPEF with the sign-off SDC (400 ps). The router's
passes ended with 16,311, 3,975, 3,337, 449, 78, 28, 20, 18, 18 and 0 markers.

Sign-off: **SIGNOFF FAIL** on slack, electrical and record.

* Hold misses by 1.0 ps at the fast corner on one endpoint, ``leaf_rsp_data[155]`` into
  ``u_mid_a/g_entry[5].word[3]``, whose clock arrives 36 ps after the mean. The global route's repair had left
  +3.0 ps there, and the threshold-voltage ECO could not slow the path further (its hold rounds ended at -0.8 ps).
* Slew: the last flip-flop of chain 4 (``u_mid_b/u_select/out_data[46]``, an SDFHx1) drives its functional loads
  and the chain's output buffer 114 um away at the hub edge, 402.6 ps against 320 ps. The chains now end where
  their last branch ends, not at the hub edge.
* Record: the cell area and wire length differ from ``runs/signoff.csv``, as in run tile-10.

Fixes that followed: the global route's hold repair aims at 10 ps (commit 40c1993), and placement repair keeps
20% of the slew limit for the routed wires (``REPAIR_SLEW_MARGIN``). The scan shift simulation passed on this
tile's final netlist together with the hub chains of run top-11: 40 passed, 0 failed.
