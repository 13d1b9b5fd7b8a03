Tile timing views against flat timing: run top-17
=================================================

Run top-17 is a set of own timing sessions on the databases of runs tile-13 and top-16 (no stage of the flow was
run again): the tile's timing views were written again with changed scripts, the top's own timing read them, and
flat timing ran again with changed constraints, so that the top's timing by the views and flat timing could be
compared path by path. It decided three changes of the flow, which ``make signoff`` has not yet run through (see
the README).

Starting point
--------------

On run top-16 the top's sign-off, with each tile as its timing view, passed (hold +4.2 ps at FF, setup +15.1 ps at
SS), and flat timing failed: func hold -6.7 ps at FF on 70 endpoints and -3.4 ps at SS on 7, from tile 1's hub
response registers into the hub's response entries, and setup -6.8 ps at SS on five leaf inputs into clock-gate
enables of tiles 2 and 3. The top's own timing with the views read setup +12.1 ps at SS and hold +2.5 ps at FF.

Cause 1: the clock-to-output tables
-----------------------------------

``write_timing_model`` gives each output one clock-to-output table, from the output's latest arrival, with the
derates left out. In the tile's own timing at the fast corner without derates, ``hub_rsp_data[26]`` arrives at
205.2 ps (rise) and 205.9 ps (fall) at the earliest and 215.9 and 216.6 ps at the latest, at its 5 fF load; the
fast view's table gives 222.9 ps (fall) at that load, 6 to 7 ps above even the latest arrival.

- A second timing group from the earliest arrivals, beside the first, changed nothing at the top: OpenSTA keeps
  one of two timing groups of the same kind between the same pins (the top read 211.92 ps on that arc with both
  view sets).
- Moving the fast view's tables by the latest minus the earliest arrival took the top's hold to -1.8 ps on 6
  endpoints: the table's offset above the latest arrival was still in it.
- Moving each table so that it gives the earliest arrival at the output's load in the tile's session took the
  top's hold to -7.6 ps on 62 endpoints, the same paths that flat timing reads at -6.7 ps on 70.

The slow and typical views keep the latest arrivals, for setup; the fast view, where hold binds, has about 290 ps of
setup to spare at the top.

Cause 2: the setup and hold values
----------------------------------

``write_timing_model`` also times the setup and hold values of the inputs without the derates, and the top applies
its derates to delay arcs only, not to a check's value, so the tile's clock and data paths inside those values
went without them. It counted each input's driving cell (the tile's constraints give every input a BUFx4) into
them as well, which the top then times again as its own driver and wire. Timing each input's worst path again in
the view's session with the derates, the clock's uncertainty at 0, the input delays at 0 from the clock's edge
and no input driver, ``leaf_rsp_valid[6]`` of the fast view holds for 125.95 ps after the clock's edge at the
tile's port, against 106.25 ps written by ``write_timing_model`` (which the same session reproduces to the
hundredth of a picosecond without the derates, with the driver). With the derates but still with the driver the
top read setup -9.5 ps at SS and hold -8.7 ps at FF, 18 ps of setup from flat timing: the driver's delay.

Cause 3: the reference register of flat timing
----------------------------------------------

Flat timing read the committed constraints, whose port delays count from the register nearest the mean clock
arrival. In the flat netlist that mean counts the tiles' registers too; sign-off, with each tile as its view,
leaves macros out. Flat timing now reads the top's hand-off constraints of each mode and corner, which name the
register that the top's own timing chose.

Results
-------

Top of run top-16 (own timing, committed constraints) and flat timing of the same netlists:

.. list-table::
   :header-rows: 1

   * - Timing
     - setup, SS
     - hold, SS
     - hold, FF
   * - top, tile-13's views
     - +12.1 ps
     - +16.1 ps
     - +2.5 ps
   * - top, views with both changes
     - +8.0 ps (``u_tile3/leaf_rsp_valid[5]``)
     - +0.9 ps
     - -17.2 ps on 2,167 endpoints (``u_tile4/leaf_rsp_valid[6]``)
   * - flat, committed constraints
     - -6.8 ps
     - -3.4 ps on 7
     - -6.7 ps on 70
   * - flat, hand-off constraints
     - +8.9 ps (``leaf_rsp_valid[29]`` into tile 3)
     - -3.4 ps on 7 (tile 1's outputs)
     - -17.5 ps on 2,532 (``leaf_rsp_valid[38]`` into tile 4)

With both view changes the top's timing by the views agrees with flat timing within 1 ps at SS setup and FF hold.
The remaining difference is SS hold from the tiles' outputs (views +0.9 ps, flat -3.4 ps), since the slow view
keeps the latest arrivals.

The hold misses are real at the leaf inputs. Counted from the top's reference register, a leaf input reaches the
tiles' late clock-gate branches (the pending and credit counters behind ``u_mid_a`` and ``u_mid_b``) earlier than
the tile's own constraints assume, since those count from the tile's own mean arrival.

Can the top mend them?
----------------------

The top's timing ECO (settings of the ECO stage: setup margin 12 ps, hold margin 8 ps, hold buffers up to 5% of
the cells) was run with the new views on run top-16's finished top up to its repairs, without detailed routing::

   estimated: slow setup slack 8.0 ps, fast hold slack -17.2 ps
   [INFO RSZ-0046] Found 3792 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 614 hold buffers.
   repaired: slow setup slack 7.3 ps, fast hold slack -17.2 ps

The leaf data inputs were mended; what was left were leaf response valid inputs of tiles 2, 3 and 4 (-17.2, -17.1,
-15.7, -10.3 and -8.4 ps), whose nets also reach clock-gate enables in the tile with 7 to 12 ps of setup at SS, so
that no delay at the top can serve both.

Inside the tile the short paths end elsewhere. The tile's own timing at FF with the leaf control inputs (response
valid, request credit) held 25 ps longer found 45 endpoints under +3 ps of hold, worst -15.8 ps
(``u_mid_b/g_pending[0].count[3]``), and the setup slack of those 45 endpoints at SS is at least +242.7 ps. The
tile flow now closes those inputs 25 ps longer (``LEAF_CONTROL_HOLD_MARGIN``, flow only; sign-off reads the
budget).

What was not done
-----------------

- None of the three changes has run through the flow: the tile must be built again from synthesis (its constraints
  changed), and the top from its clock tree on the new views.
- The top's own hand-off views (``flow/scripts/top_views.tcl``) still have both limitations of ``write_timing_model``
  and still count the input drivers into their setup and hold values.
- The SS hold from the tiles' outputs (flat -3.4 ps) has no fix of its own; the FF hold repairs on the same paths
  are expected to cover it, which the next run must show.
