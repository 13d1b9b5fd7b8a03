Top placement: scan enable at the functional clock
==================================================

The first placement of ``ran_top`` with the placed tile's slow view missed setup by 397.7 ps, with a total
negative slack of -23.5 ns and hold at -230.6 ps. The worst paths ran from ``scan_en`` into the tiles:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by core_clk)
                                  -397.66   slack (VIOLATED)

The tile's own view asks for 475 ps of setup on ``scan_en``, and the top added its 450 ps input delay and the
buffer tree over the die. The same port, timed against ``host_clk`` too, also pulled the clock-pair bound of the
crossing constraints under. ``scan_en`` is static in functional operation, so the functional mode now holds it at
0 by case analysis, with the reason written above the command. The shift mode holds it at 1 and times every port
against the 10 ns scan clock. The outer die edges also got 16 rows instead of 12, because detailed placement could
not legalize 5 leaf port buffers (DPL-0036) once the tap stage had cut the rows around each tile.

.. table::

   ============ =========== =========== =========== =========== ===========
   Run          WNS (ps)    TNS         Hold (ps)   Cells       SLVT
   ============ =========== =========== =========== =========== ===========
   before       -397.7      -23.5 ns    -230.6      39,922      8.6%
   after        +17.8       0           +30.2       39,411      8.3%
   ============ =========== =========== =========== =========== ===========

Timing is at the slow corner with ideal clocks. The clock trees, the fast corner and the shift mode were not run
at this stage, and the tile's view comes from its placed database, so its clock latency is still ideal.

The summary of the placed run after the change, from the flow's report stage:

::

   detail_place cells 39411 cell_area_um2 60316.0 utilization_pct 77.0 slvt_pct 8.3 setup_slack_ps 17.8 tns_ps 0.0 hold_slack_ps 30.2
