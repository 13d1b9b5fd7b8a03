Albatross-RAN integration notes
===============================

This page is for the chip integration team that takes ``ran_top`` into the switch ASIC. It says where the ports
lie, what the hand-off views contain, and what you must provide around the block.

Floorplan and leaf pins
-----------------------

``ran_top`` is 431.9 x 182.8 um. The hub column, 70 um wide, runs north to south in the middle, with the five SRAMs
on its center line. Two stacks of four tiles lie on either side of it. Tiles 0 to 3 form the west stack from north
to south and are mirrored (MY), so that their hub ports face the hub. Tiles 4 to 7 form the east stack from south
to north. Tiles in a stack are between 9.71 and 9.90 um apart. The host port, both clocks, both resets and the scan
ports are at the north edge of the hub column.

The leaf ports of a tile edge that lies on the die edge (the north edge of tiles 0 and 7, the south edge of tiles 3
and 4) have their pins on that die edge on M5, each at the x position of the tile's own pin. The other 48 leaf
ports face another tile across a channel, and their pins lie on M7 inside the channel, 2.5 um from the tile's edge,
each within a few tracks of its tile pin. ``ran_top`` uses M7 over the whole die and M8 and M9 carry its power
mesh, so under the specification's layer rules you cannot reach these pins; see *Known limitations*.

.. table:: Leaf pins by tile and edge (pins stage of the channel plan, run top-14)

   ====== ====== ======================= ================ ==============
   Tile   Edge   Pins                    Span along x     Leaves
                                         (um)
   ====== ====== ======================= ================ ==============
   0      north  M5, die edge            0.6 to 180.3     0, 1, 4, 5
   0      south  M7, y = 139.8 um        0.6 to 180.3     2, 3, 6, 7
   1      north  M7, y = 135.1 um        0.6 to 180.3     8, 9, 12, 13
   1      south  M7, y = 93.9 um         0.6 to 180.3     10, 11, 14, 15
   2      north  M7, y = 89.0 um         0.6 to 180.3     16, 17, 20, 21
   2      south  M7, y = 47.8 um         0.6 to 180.3     18, 19, 22, 23
   3      north  M7, y = 43.1 um         0.6 to 180.3     24, 25, 28, 29
   3      south  M5, die edge            0.6 to 180.3     26, 27, 30, 31
   4      north  M7, y = 43.1 um         251.6 to 431.3   32, 33, 36, 37
   4      south  M5, die edge            251.7 to 431.4   34, 35, 38, 39
   5      north  M7, y = 89.0 um         251.6 to 431.3   40, 41, 44, 45
   5      south  M7, y = 47.8 um         251.6 to 431.3   42, 43, 46, 47
   6      north  M7, y = 135.1 um        251.6 to 431.3   48, 49, 52, 53
   6      south  M7, y = 93.9 um         251.6 to 431.3   50, 51, 54, 55
   7      north  M5, die edge            251.7 to 431.4   56, 57, 60, 61
   7      south  M7, y = 139.8 um        251.6 to 431.3   58, 59, 62, 63
   ====== ====== ======================= ================ ==============

Leaf *n* is leaf *n* mod 8 of tile *n* / 8. The exact pin of every bit is in the top's hand-off LEF and its
database, written by the pin plan script ``flow/scripts/top_pins.tcl``.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``host_clk`` at 800 MHz, asynchronous to each other. In scan shift both run at
100 MHz with ``scan_en`` high. Both resets are asynchronous, active low and synchronized inside, and
``host_rst_n`` also gates ``host_req_ready`` and ``host_rsp_valid`` directly (*Albatross-RAN specification*,
Clocks and resets). You must assert them together at power-up with both clocks running, hold ``core_rst_n`` low
for at least 16 ``core_clk`` cycles and ``host_rst_n`` for at least 4 ``host_clk`` cycles, and reset the leaves of
the packet pipelines with the same ``core_rst_n``. The leaves must discard their requests, responses and credits
across that reset.

Drive ``host_rst_n`` from a register on ``host_clk``, or assert it while no request is offered. The two gated
outputs and the handshakes behind them are timed for a ``host_clk`` edge 1 ns or more after the assertion. At an
earlier edge the host side may take a request in some of its registers and not in others, and the request FIFO can
then hold a word that was not fully written, which the core side may take before it stops.

Port timing
-----------

The specification's port budgets are 625 ps on the host port and 400 ps on the leaf ports, input and output, counted
from the mean clock arrival at the port registers. Every tile is clocked at the hub's mean. Every port has a
buffer, and a leaf port's buffer stands in the rows beside its tile pin, a few um from its channel or die-edge pin.
The budgets apply at ``ran_top``'s pins. The tile is closed with its leaf inputs 50 ps early, which covers the
top's port buffer and its short wire.
The constraints assume a BUFx4 driver and a 5 fF load on each port.

Scan
----

``ran_top`` has 13 scan chains of ``SDFH`` flip-flops, each in one clock domain. To shift, run ``core_clk`` and
``host_clk`` at 100 MHz with ``scan_en`` high and both resets deasserted, drive ``scan_in[n]`` and sample
``scan_out[n]``. Each chain shifts one bit per clock edge of its own domain.

.. table:: Scan chains (stitch stage of run top-14)

   ======== ============ ============================================== ================
   Chain    Clock        Path                                           Flip-flops
   ======== ============ ============================================== ================
   0 to 7   core_clk     chain *n* of tiles 0 to 7 in series            722 or 723 per
                                                                        tile, 5,776 to
                                                                        5,784 in all
   8 to 11  core_clk     the hub's core domain                          1,740 or 1,741
   12       host_clk     the hub's host domain                          1,159
   ======== ============ ============================================== ================

All scan ports are at the north edge of the hub column on M5. Chains 0 to 7 enter tile 0 at the north end of the
west stack and leave tile 7 at the north end of the east stack. ``make scan`` shifts a pattern through every chain
of the final netlists and is the reference for the expected lengths.

Hand-off views
--------------

Each level's views are written from its final database into ``build/LEVEL/handoff/``, where LEVEL is ``ran_tile``
or ``ran_top``, by ``make LEVEL-handoff``. The reports of the final run are copied beside them by
``make LEVEL-handoff-reports``, which needs the sign-off runs, the virus activity and the IR map of the same
databases. ``make signoff`` runs both targets for both levels, the reports at its end.

.. list-table:: Hand-off files of each level
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``LEVEL.gds``
     - The layout with the standard cells. The top's contains the tile's layout. The kit's SRAMs have an abstract
       and no layout, so they are empty cells in the top's GDS.
   * - ``LEVEL.lef``
     - The abstract: outline, signal pins, VDD and VSS straps, and every used layer blocked. Use it to place and
       route the level as a block.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF in func mode, written from the routed level with its extracted wires. The
       clock ports have no driving cell in them, since the chip's clock tree drives them.
   * - ``LEVEL.v``
     - The final netlist, without fillers, decaps and tap cells. Use it for gate-level simulation and, with the
       SPEF, for flat timing.
   * - ``LEVEL.spef``
     - The extracted wires of the final database. ASAP7 has one set of extraction rules, so the one file serves
       every corner.
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints of mode ``func`` or ``shift`` at corner ``slow``, ``typical`` or ``fast``, resolved as
       described below.
   * - ``reports/timing/LEVEL_MODE_CORNER_setup.rpt``, ``..._hold.rpt``
     - The sign-off run's worst five paths of each path group, setup and hold, at every mode and corner.
   * - ``reports/timing/summary.txt``
     - The worst setup and hold slack of each mode and corner and the sign-off verdict.
   * - ``reports/ir_map.rpt``
     - The worst static drop per tile instance and for the hub at 1.25 times the virus power, tile and top added,
       on each rail. Both levels carry the same report.
   * - ``virus/virus.vcd``, ``virus/virus_activity.log``
     - The activity of the virus window on the final netlists of both levels (scope ``ran_top_tb/dut``) and the
       window's rates. Both levels carry the same files.

The reports target fails when a report is missing, or when the sign-off run, the IR map or the virus activity was
made from another database or netlist than the hand-off's. It compares the database's hash with the one that the
sign-off run recorded, and the files that the IR map and the virus run name with the build's own.
``make handoff-reports-bad`` gives it a sign-off record of another tile database and must see it fail.

Constraints
~~~~~~~~~~~

The committed constraints count every port delay from the mean clock arrival at the registers, which only the
sign-off command's own SDC procedures (``/opt/signoff/sdc.tcl``) can resolve once the tree is built. The hand-off constraints are therefore written by
OpenSTA from the final database with its SPEF, one session per mode and corner as in sign-off, and contain the
resolved values: clocks (propagated), uncertainty, derates, case analysis, exceptions, driving cells, loads and
every port delay with its reference pin. They source nothing, so that a timer needs only the netlist beside them.
Only OpenSTA has read them so far (run handoff-01).

The register nearest the mean arrival differs by corner, so there is one file per mode and corner. Its header
names the reference register of each clock, its clock arrival and the registers' mean at that corner. The delays
count from the clock arrival at that pin (``-reference_pin``), so you must time with propagated clocks.

.. table:: Reference registers of the tile (run tile-12, both modes)

   ======= ============================================== ===================
   Corner  Reference register clock pin                   Clock arrival (ps)
   ======= ============================================== ===================
   slow    ``u_mid_a/g_pending[3].count[0]$_SDFF_PP0_``   279.9
   typical ``u_root/merge_b_data[13]$_DFF_P_``            212.1
   fast    ``u_mid_a/u_input/spare_data[49]$_DFF_P_``     174.2
   ======= ============================================== ===================

The files declare their units (``set_units -time ps -capacitance fF``), those of the ASAP7 Liberty. Read the
Liberty, the netlist and the constraints before the SPEF, since OpenSTA times a port load that is set after the
SPEF wrongly.

The kit's clock gate (``ICGx*``) has an unconditional arc from CLK to GCLK and a second falling arc under the
condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 in shift mode, OpenSTA takes the conditional arc and
disables the other, so the rising clock edge stops at every clock gate: 7,870 endpoints of the tile are then
unconstrained (run tile-12). You must drop that condition to time shift mode. Make writes such copies of the kit's
sequential Liberty into ``build/handoff_liberty/``, and every hand-off session reads them, in both modes.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads each level's hand-off views as you would. OpenSTA links the netlist with the kit's
Liberty and the clock gate copies (the top with the tile's hand-off Liberty and the SRAMs' too), reads the constraints and the SPEF of every
mode and corner, and reports the worst slacks. The level's own Liberty and LEF must hold every port of the netlist,
and KLayout must find exactly one top cell in the GDS, every cell of the netlist, the LEF's outline, and no empty
cell other than the SRAMs. The check fails on any warning or error, such as an object that the constraints name
and the netlist lacks, a net with loads and no parasitics, a command that does not read, or an unconstrained
endpoint. A driver without a load (the clock tree's dummy loads, an unused tile output) needs no parasitics and is
only counted. ``make handoff-check-bad`` adds a port that the tile does not have to its slow func constraints and
must see the check fail. Both run in ``make signoff``, as does ``make handoff-reports-bad``.

Power
-----

Power enters from bumps on a 50 um grid over the die, VDD and VSS alternating in both directions, on M9. The bump
feed points used for the drop analysis are in the top's sign-off configuration and follow the power grid script.
M8 and M9 carry only power, and the top routes signals on M1 to M7. The top's grid has VDD and VSS straps on M7
every 5.4 um over the whole die. The M7 straps join the tiles' M6 straps. An M8 and M9 mesh of 1.6 um straps every 5 um is
laid so that three straps of a bump's own net run under each 16 um bump pad. A package or chip grid above M9 lands
on those straps.

The tiles' supply pins are their M6 straps, which the top's M7 straps join. A tile routes signals on M1 to M6 and
the top on M1 to M7. The hand-off LEF of each level blocks every layer that the level uses over its whole
outline. The top's grid keeps 1 um clear of the tiles on M5 and M6, and the top's rows stop 2 um from every
macro.

.. table:: Supply current at the power virus (run top-16; SS from the own IR map's power, TT from sign-off's power with each tile at 11.3 mW, SRAMs at 3 mW each as an estimate)

   ======== ================ ================== ================
   Rail     Power            Voltage            Current
   ======== ================ ================== ================
   VDD, SS  111.0 mW         0.63 V             176 mA
   VDD, TT  141.9 mW         0.70 V             203 mA
   ======== ================ ================== ================

The same current returns on VSS. At 1.25 times these figures the own IR map holds each rail to the drop given in
the README.

Known limitations
-----------------

* 48 of the 64 leaf ports (9,456 pins) end on M7 pins inside the channels, not on the die edge, and the pin rows
  at y = 135.1, 139.8, 43.1 and 47.8 um lie under M8 power straps. No layer that the specification gives to signals
  reaches them from outside the block, so the block cannot be connected to the packet pipelines as handed over.
  A plan with every leaf pin on the die edge was built and did not route (see the specification's Floorplan
  section). Either that plan or a change of the layer rules, such as signal gaps in the M8 mesh, is needed.
* The hand-off timing views of both levels (``ran_tile_*.lib``, ``ran_top_*.lib``) start from OpenSTA's
  ``write_timing_model``, and the view scripts (``flow/scripts/views.tcl``, ``flow/scripts/top_views.tcl``) rewrite
  two of its values: every setup and hold value is timed again with the derates and without an input driving cell,
  and the fast view's clock-to-output tables are moved to each output's earliest arrival. Two limitations remain.
  The slow and typical views give each output one clock-to-output table, from its latest arrival, so hold checked
  at those corners on a path that starts at a view's output is optimistic by the spread between the output's
  earliest and latest arrival (OpenSTA keeps one of two timing groups of the same kind between the same pins, so a
  second table from the earliest arrivals is not possible). And the top's values for ``core_rst_n`` and
  ``host_rst_n`` come from their maximum delays, not from a clock's input delay, so the view script leaves them as
  ``write_timing_model`` wrote them and lists them in its log. Run signoff-04 (commit 10cc151) built both levels'
  hand-off views this way, and flat timing of its netlists passes with the hand-off constraints (worst func hold
  +2.7 ps at FF, worst func setup +6.2 ps at SS, both on leaf inputs). Time hold on paths through these views flat,
  with the netlists and SPEF files, where it matters.
* The SRAMs are the kit's abstract models. Their power is counted as 3 mW each, an estimate, and their timing and
  BIST results rest on the behavioral models.
* The state of sign-off at the release commit, with each open item and its figure, is in the README and in
  ``signoff/pending``.
