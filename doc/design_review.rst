Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through
it. A second reading of the plan added cases 16 to 20. Cases 23 to 27 come from reading two later changes, the
scan order and the leaf pin plan, against the requirements, with their trial runs, cases 28 to 30 from reading the
leaf port buffers, and cases 31 and 32 from reading the return to channel pins. Each row gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Run names are those of the testbench runs
(``tile:`` for the tile bench, ``top:`` for the top bench), the protocol models (*Protocol models*) or the
project's own scripts and flow runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Write-combine lookups inside the tag read-to-write window. A read of a register one cycle after a held write to
       it misses and returns the old value, a broadcast one cycle later is overwritten by the held write, and writes
       to both registers of a group one cycle apart lose a valid bit.
     - serious
     - Every lookup compares its index with the pending tag writes and stalls until they land. Valid bits are
       flip-flops.
     - ``top: combine`` (write then read, write then broadcast, both registers of a group, conflicting write then a
       read of the victim, each at distances 1 and 2); ``top: cases`` (write then read, read after an evicting read,
       idle eviction in flight); write-combine pipeline model
   * - 2
     - One posted write followed only by reads of other groups is never issued, and a configuration write that moves
       a range overtakes a held write.
     - serious
     - Idle eviction after at most 64 core cycles. Every configuration write first evicts all valid entries.
     - ``top: combine`` (write seen at the leaf within 128 cycles while another group is polled); ``top: config``
       (map change after a held write)
   * - 3
     - A broadcast checks one group but writes every leaf, so a held unicast write to the same register is issued
       after it and wins.
     - serious
     - A broadcast evicts every valid entry first.
     - ``top: combine`` (held unicast writes in several leaves, then a broadcast, then reads)
   * - 4
     - Reads that all go to one mid router return 0.5 to 0.67 responses per cycle with 4 entries.
     - serious
     - Leaf registers in the mid router, responses written straight into their entry, and an entry free again when
       its response moves to the select register, so it is busy 4 cycles.
     - ``tile: throughput`` (figure ``rsp_per_kcycle``); ``make entries`` at 2 and 8 entries
   * - 5
     - A read that matches no range is never answered and blocks the reorder buffer, and with it configuration.
     - serious
     - A decode miss is answered with DECODE_ERROR where it is found, writes that match nothing are dropped and
       counted, and the lowest-numbered range wins an overlap.
     - ``tile: errors``; ``top: errors``
   * - 6
     - A BIST start with held writes and outstanding reads destroys them.
     - serious
     - A BIST start evicts every entry and waits until the response of every earlier read has left the reorder
       buffer. During BIST the hub serves only configuration reads of its own registers.
     - ``top: bist``
   * - 7
     - A credit rewrite ignores requests in flight and lets four requests into two buffers. A broadcast waiting at a
       zero counter blocks the credit write behind it.
     - serious
     - A credit write changes the counter by the difference between the new and old maximum. A leaf with maximum zero
       is absent.
     - ``tile: credits``; ``tile: broadcast``; ``top: cases`` (credit write of 0 while a write waits); message
       model
   * - 8
     - The FIFO pointers reset out of order, so one side sees phantom entries after a one-sided reset.
     - serious
     - Each side clears its pointers only after the other side acknowledges the reset. ``host_req_ready`` stays low
       until both sides are out of reset.
     - ``top: core_reset``; ``top: host_reset`` (several phases, access in the first cycle after ready);
       ``top: reset_cases`` (host reset with a read queued, 16-cycle core reset with credits in flight)
   * - 9
     - Write-combine valid bits in the SRAM survive reset and make ``leaf_req_valid`` unknown at power-on.
     - serious
     - Valid bits and their count in flip-flops with synchronous reset.
     - ``top: core_reset``; four-state reset simulation
   * - 10
     - A read held in a leaf across a core reset answers the first new read with old data.
     - serious
     - Leaves are reset with ``core_rst_n`` and discard requests, responses and credits. The tile ignores leaf inputs
       during reset.
     - ``tile: reset``; ``top: core_reset``; ``top: reset_cases`` (leaves reset with the tiles)
   * - 11
     - 48 of the 64 leaf ports face another tile across a 10 um channel and cannot reach the die edge.
     - serious, integration, open
     - Open. The fix of case 21 was built and did not route, so the pins stay in the channels (case 31).
     - the top's floorplan check (``pins/leaf``, in CI); runs top-10 to top-14; channel-width script
   * - 12
     - An early response with error status reaches the host with good status.
     - minor
     - Two status bits per tag in flip-flops beside the reorder buffer's valid bits.
     - ``top: order`` (error response ahead of a slow read)
   * - 13
     - A gated register group whose enable is low or unknown during reset stays unknown.
     - minor
     - Every clock gate enable is forced on during reset.
     - four-state reset simulation
   * - 14
     - The first tile outline was too small for its cells and taps.
     - minor
     - The outline is derived from the synthesized cells and taps over the core.
     - tile floorplan and utilization check at placement
   * - 15
     - The IR share was given to the wrong level.
     - minor
     - 0.5% inside the tile and 1.9% at the top.
     - sign-off's ir check at both levels (tile 0.33%, run tile-09; top 2.87% on VDD and 3.76% on VSS on the
       first grid, run top-04, which fails, and 1.35% and 1.73% on the present grid, run top-07, which passes);
       ``make ir-map``, the map per tile instance before the grid change (runs top-03 and top-04) and after it
       (run top-07)
   * - 16
     - The reset reaches parts of a pipelined tile in different cycles.
     - lead
     - The tile ignores its inputs and sends no request credit until all of it is out of reset.
     - ``tile: reset``
   * - 17
     - A one-sided reset moves a Gray pointer by several bits at once.
     - lead
     - As case 8.
     - ``top: core_reset``; ``top: host_reset``
   * - 18
     - An ordinary write to a leaf whose credit maximum is zero waits forever for a credit and blocks the tile, and
       with it the configuration write that would set the credit.
     - serious
     - Such a write is dropped and counted, like a write that matches no range.
     - ``tile: errors``; ``top: errors`` (write directly after reset); message model
   * - 19
     - A broadcast or configuration write can overtake a write that is still in the lookup pipeline, because the
       evict-all rule only sees entries that are already valid.
     - serious
     - A broadcast, every configuration write and a BIST start wait until every earlier request has left the lookup
       pipeline, then evict all valid entries.
     - ``top: combine``; ``top: cases``; write-combine pipeline model
   * - 20
     - Hub and tile could both supply the initial request credits, giving 16 credits for an 8-entry FIFO.
     - serious
     - The hub's counter resets to zero and each tile sends 8 pulses once it is out of reset. The hub sends its
       response credits only after the tile's first request credit.
     - ``tile: credits``; ``tile: reset``; ``top: reset_cases`` (exactly 8 credits per tile); message model
   * - 21
     - The leaf ports between tiles end inside the channels, so the packet-pipeline wiring fails at chip integration.
     - serious, integration, open
     - Open. A plan with every leaf pin on the die edge was built: the wires crossed the tiles on M7, one leaf of
       each channel side left along its channel, and every second M7 strap pair was left out over the outer tiles.
       Its global route did not converge (1,131 overflows after 50 iterations in run top-12), so the flow keeps the
       channel pins (``LEAF_PIN_PLAN`` channel), and the miss is listed in ``signoff/pending``.
     - runs top-10 (three pin plans), top-11, top-12 and top-13 (die-edge plan to global route); run top-14 (channel
       plan); the floorplan check's ``pins/leaf`` items and its line on the die-edge target
   * - 22
     - The power virus interleaved broadcasts and responses, so both ran at half rate and IR sign-off could pass on
       too little current.
     - serious
     - The virus fills every response entry, holds the leaf answers and releases them during consecutive broadcasts.
       Power is taken only over the overlapping cycles.
     - ``tile: workload``; ``top: workload`` with its rate figures; run virus-01 (0.800 broadcasts per core cycle
       into each tile, every leaf answering)
   * - 23
     - Scan chains in placement bands cross clock-gate branches on most hops (3,831 of 5,773 in the tile, 5,369 of
       8,115 in the hub), so each such hop sees the skew between branches: 2,578 hold buffers at the tile's tree
       and about 6,800 at the top's (runs tile-09 and top-06).
     - moderate, area and power
     - Chains are stitched one clock-gate branch at a time (specification, Test): 60 hops between branches in the
       tile and 73 in the hub, 459 hold buffers at the tile's tree.
     - runs tile-10 to tile-12 and top-11; ``make scan``; the floorplan checks' chain items
   * - 24
     - Reading the change of case 23, a branch with flip-flops on both halves of the chains' U was placed by the
       mean of their positions near the U's far end, and a branch's flip-flops sorted along the U zig-zagged across
       it: 30,501 um of scan wire in the tile against 7,373 um, a longest hop of 100.5 um, and chains that no
       longer start and end at the hub edge as the specification said.
     - moderate
     - Branches are ordered by their centroids and each is walked from the flip-flop nearest to the last one
       (16,000 um in the tile, 25,500 um in the hub against 49,500 um before). The specification states where the
       chains start and end.
     - run tile-11; stitch stage's report of hops between branches
   * - 25
     - Reading the leaf pin plan of case 21, an inner tile's leaf inputs miss the 400 ps budget at the slow corner:
       ``leaf_rsp_valid[14]`` into tile 1 at -31.6 ps, because the 86 um wire from the die edge falls inside the
       same budget at both levels (11 endpoints, all ``leaf_rsp_valid`` of tiles 1, 2, 5 and 6).
     - serious
     - The tile's flow closes its leaf inputs 50 ps early (``LEAF_INPUT_MARGIN``), while sign-off holds both
       levels to 400 ps. The split is in the specification's Floorplan section.
     - runs tile-11 and tile-12 (leaf inputs +61.0 ps at the slow corner at 400 ps); run top-11's tree with run
       tile-11's views, where the leaf inputs no longer lead; the routed top is open
   * - 26
     - Reading the leaf pin plan, the stitch stage buffered every unbuffered input, so 4,992 leaf inputs got a
       buffer at the die edge, whose wires left their M7 tracks and overflowed M7 over the outer tiles (1,779 of
       the 1,793 nets there before congestion iterations). Twelve leaf ports were split between two die edges.
     - serious
     - The stitch stage buffers only the scan inputs. Whole leaves leave along the channels (die-edge plan only,
       not built since case 31).
     - run top-11
   * - 27
     - Reading the leaf pin plan, the grid left every second M7 strap pair out over the outer tiles, and the IR drop
       was not run on it. The own map at a uniform input activity of 0.5 rose from 6.80% to 9.80% (u_tile4's VSS).
     - serious
     - The channel plan keeps every M7 strap pair (``GRID_M7_TILE_STEP`` 1), so the thinned grid is not built.
       Run ir-01 mapped it on run top-08's routed top at 1.25 times the virus power (3.70% on the hub's VDD against
       3.69% with every pair).
     - run ir-01; the own IR map of run top-14

   * - 28
     - Reading the leaf port buffers and the inner tiles' clock offset, the leaf input budget does not close: the
       worst wire and its buffer take 83.9 ps against the tile's 50 ps early close and the 25 ps offset, and the
       delay chain stops within 10 ps of its target, so u_tile2 is clocked only 18.6 ps after the hub's mean.
     - serious
     - With the channel plan a leaf wire is a few um long and its buffer stands beside the tile pin, so the tile's
       50 ps early close covers the port driver and the buffer, and every tile is clocked at the hub's mean.
     - run top-13 (leaf input setup -3.8 ps after the tree, die-edge plan); run top-14 (channel plan)
   * - 29
     - Reading the same change, the inner tiles' port registers can lie up to about 67 ps from the hub's mean
       (u_tile6 at +36.3 ps and the tile's own 31.1 ps), beyond sign-off's port-skew limit of 5% of the period,
       and the top's sign-off configuration lists no offset case for them.
     - serious
     - The channel plan clocks every tile at the hub's mean (``TILE_INNER_OFFSET`` 0), so no offset case is needed.
     - the sign-off command's port-register skew check on run top-14
   * - 30
     - Reading the same change, the longer delay chains of the inner tiles stand in the hub column's first sites,
       where the IR map already reads 3.75%, and the 12,608 port buffers switch under the virus; neither power nor
       IR has run on the new top. The offset also moves the tile-to-tile scan hops 11.0 to 14.3 ps later at the
       fast corner, and shift-mode hold has not run on the new top.
     - serious
     - The channel plan drops the offset and its longer chains. The virus, the IR map and flat timing in both
       modes run in ``make signoff`` on the routed top. The hub column's worst drop at the delay chains (3.69% in
       run top-14) came from the IR map itself, which read the tile's view written before its clock tree, whose
       clock pin carries 547 fF, so the last chain buffer switched the tile's whole register clock load; with the
       routed tile's view, as sign-off reads it, the hub reads 1.73% (run top-15).
     - run top-14's ``make signoff`` steps (virus activity, IR map, flat timing); run top-15's IR map
   * - 31
     - Reading the return to channel pins, the 48 leaf ports that face another tile end on M7 in their channels
       (9,456 pins), and the pin rows at y = 135.1, 139.8, 43.1 and 47.8 um lie under 1.6 um M8 straps, the others
       in 0.9 um gaps between them. With M7 used by the top and M8 and M9 kept for power, chip integration cannot
       reach those pins, which is case 11 again.
     - serious, integration, open
     - Open. The die-edge plan of case 21 is the fix and did not route. The miss is listed with its figures in
       ``signoff/pending`` and in the integration notes' known limitations.
     - the floorplan check's line on the die-edge target; run top-14
   * - 32
     - Reading the same change, the final grid's M8 and M9 straps are 1.6 um wide with 0.9 um between VDD and VSS,
       under the 1.0 um spacing that the tech LEF gives a wire that wide beside a parallel run of 1.8 um or more.
     - moderate
     - The sign-off DRC deck found nothing on the routed top, on the 168 of 836 windows that it ran.
     - the sign-off command's DRC of run top-14 (passed, sampled windows)
