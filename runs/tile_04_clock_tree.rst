Tile clock tree and global route
================================

The first clock tree of ``ran_tile`` (8 response entries) was built on the placed database with the clock wires
estimated on M5 and BUFx4 to BUFx12 buffers, then a root buffer beside the west-edge ``core_clk`` pin. The SDC was
read again once the tree existed, and setup and hold were repaired with both corners loaded. Global routing used
M2 to M6.

.. table::

   ============================== ============ =========== ============ ===========
   Stage                          Slow setup   Slow hold   Fast setup   Fast hold
   ============================== ============ =========== ============ ===========
   placed, ideal clocks           +19.5        +8.0        +227.6       -0.0
   tree built, before repair      -150.6       -51.2       +152.0       -32.8
   tree stage done                +3.3         +14.9       +225.6       +4.9
   global route, before repair    -24.4        +10.0       +211.9       -5.9
   global route, after repair     +2.6         +16.9       +211.5       +4.2
   ============================== ============ =========== ============ ===========

Slack is in ps. The mean clock latency is 246 ps at the slow corner and 151 ps at the fast one, and the 3,349
registers on port paths lie within -16.8 to +11.3 ps of the mean (slow) and -9.6 to +9.5 ps (fast), inside the
30 ps that sign-off allows. The tree has 840 clock buffers. Hold repair added 2,487 buffers at the tree stage and
702 at global route, which took utilization from 60.5% to about 68%. A hold margin of 15 ps ran into the buffer
cap (RSZ-0060) after 5,043 buffers, mostly on scan-in paths, so the margin is 5 ps. Global-route overflow is 0 on
every layer, with 238,058 um of wire.

Detailed routing was stopped after its first pass, 33 minutes in, with 15,674 violations. No routed database, GDS
or sign-off run exists yet. The next runs are detailed routing to the end and the first full sign-off, and the
hold buffer count, driven by up to 47 ps of skew between neighbouring flops on different clock-gate branches, is
the first thing to reduce.
