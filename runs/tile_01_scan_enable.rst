Tile placement: scan-enable buffer chain
========================================

The first full-size placement of ``ran_tile`` (4 response entries) missed setup by 1,525 ps, with a total negative
slack of -2,911 ns. Nearly every failing path started at ``scan_en``. The global placer had kept the buffers of its
timing-driven trial repairs, and these formed a long chain on the scan-enable net, which reaches every one of the
4,961 scan flip-flops.

The flow was changed in three ways. Synthesis buffers are removed at the floorplan, the placer keeps none of its
trial repairs, and a repair stage (fanout limit 24, ``repair_design``, ``repair_timing``) runs after scan stitching
and before legalization. The core is sized with the port buffers counted, and the repair stage keeps a 20 ps setup
margin.

.. table::

   ============ =========== =========== =========== =========== ===========
   Run          WNS (ps)    TNS         Cells       Utilization SLVT
   ============ =========== =========== =========== =========== ===========
   before       -1,525      -2,911 ns   21,817      60.2%       15.7%
   after        +18.4       0           18,673      59.5%       14.3%
   ============ =========== =========== =========== =========== ===========

Hold slack at the slow corner with ideal clocks is +8.7 ps after the change. Shift-mode hold and the fast corner
were not run at this stage.
