Top rebuilt by make signoff
===========================

Run top-06 is the top's part of the ``make signoff`` whose tile part is run tile-09, in the same fresh clone. The
clone was stopped when the tile was done, brought forward to commit c782f8f (top flow: scan enable, grid, pins,
setup margin) and started again; it was stopped once more during the top's placement repair and brought forward
to commit 4cbb8e1 (top routing stage), so that no stage it kept was made by a script that had changed since. The
top's synthesis, floorplan, grid, pins, scan and global placement are therefore those of commit c782f8f, whose
files for those stages are the same at commit 4cbb8e1, and its repair onward are commit 4cbb8e1's. Every top stage
ran in this clone from an empty top build folder.

Stages
------

.. table::

   ============================= ========== ===============================================================
   Stage                         Finished   Result
   ============================= ========== ===============================================================
   synthesis                     11:28      27,383 cells (ceiling 28,000)
   floorplan to pins             11:31      12,839 pins: 3,152 on the die edge, 9,456 in the channels
   global placement, scan        11:35
   repair, legalization          11:37      +59.9 ps after repair, +55.6 ps legalized (slow, ideal clocks)
   clock tree                    11:51      see below; 6,768 hold buffers; 48,844 cells
   global route                  11:58      no overflow; -9.0 ps setup after the repair
   detailed route                           started at 11:58, see below
   ============================= ========== ===============================================================

Times are of the day of the run, UTC; the tile's stages ended at 10:55.

.. table::

   ================================== ============ =========== ============ ===========
   Stage                              Slow setup   Slow hold   Fast setup   Fast hold
   ================================== ============ =========== ============ ===========
   placed, ideal clocks               +55.6        +29.9       +237.0       -26.1
   trees built, tile clocks delayed   -23.3        -79.2       +282.8       -50.8
   tree stage done                    +9.2         +7.5        +282.8       -0.6
   global route, before repair        -127.7       -11.0       +270.5       -52.8
   global route, after repair         -9.0         -27.2       +270.5       -52.8
   ================================== ============ =========== ============ ===========

Global routing used 20.2% of the resources (M3 30.5%, M7 10.1%) with no overflow. Its setup repair took the slow
corner from -127.7 to -9.0 ps and routed only the changed nets again.

The own IR map (``make ir-map`` with ``IR_INPUT`` set to this run's placed database) with the routed tile's power
at a uniform input activity of 0.5, 43.83 mW a tile and 396.2 mW in all, reads 6.08 to 6.80% on the tiles (worst
u_tile4, VDD) and 3.57% on the hub, against 16.64% and 10.14% on run top-03's grid at the same power. It fails
the limit of 1.9%, as an upper bound at four times the tile's workload power.

Detailed route
--------------

The router (8 threads, to its default of 64 iterations) started at 11:58: pin access and the track assignment
took about four minutes, the first iteration 34.7 minutes and ended with 18,836 markers, the second 49.6 minutes
and 3,409 markers, the third 37.5 minutes and 2,723 markers (run top-04: 19,765 after 57 minutes with 10 threads,
and 3,629 after the second). Its fourth iteration was running, with the router's memory at 22 GB, when this
record was written; the run is stopped with the working session, so no routed database, GDS or sign-off run of
this top exists yet. The tile's route, at a similar count after its first iteration, was down to 285 markers
after its third and needed nine in all, so the top's route converges more slowly.

What stays for ``make signoff`` to finish: the top's detailed route, finish and hand-off views, then the sign-off
command on both levels (the tile's took 8.5 minutes with 6 cores in run tile-09; the top's took 110 minutes in
run top-04) and the own checks. Where the clone's build folder survives, ``make signoff`` run again in it keeps
every stage whose output exists and is newer than its inputs, and starts again at the top's detailed route.

The flow of this run is that of commit 4cbb8e1. The commit after it routes the top's clock nets on M4 to M7
(run top-05), so a rebuild from that commit differs from the global route on.

Run top-07 continued this clone from commit a0ddca8 on: the top's global route, detailed route, finish, both
sign-off runs and the own checks.
