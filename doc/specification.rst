Albatross-RAN specification
===========================

Albatross-RAN is the register access network of a 51.2 Tb/s switch ASIC. It carries 64-bit register reads and
writes from the management complex to the 64 leaf ports of the packet pipelines and returns read data to the host
in the order in which the host issued the reads. The design has two levels. ``ran_top`` holds the hub as flat logic
with five SRAMs and eight copies of the hardened tile ``ran_tile``. Each tile serves eight leaf ports. Both levels
are implemented in ASAP7 for 1.0 GHz.

This document is the user guide and the specification. What is seen at the ports and in the configuration
registers, including the outcome of every request that can meet another on one address or resource, is given in
*Albatross-RAN interface*.

Normal operation
----------------

The host writes a 128-bit request into the host request port on ``host_clk``. Reads, writes and broadcast writes
are routed to the leaves by address. The hub decodes the tile by the host address, holds posted writes in a
write-combine buffer, assigns every read a tag in arrival order, and sends each request to its tile. The root
router of the tile selects one of its two mid routers by address, and the mid router selects one of its four leaf
ports. A read response comes back from the leaf into a response entry that was reserved when the read was sent,
moves up through the root router to the hub, and leaves the hub in tag order on the host response port.

Configuration writes set the address maps and the leaf credit maximums. After reset every range is disabled and
every leaf is absent, so you must configure the network before it reaches any leaf. A typical start is:

1. Wait until ``host_req_ready`` is high.
2. Write ``TILE_RANGE_t`` for each tile in use.
3. For each tile, write ``MID_RANGE_A`` and ``MID_RANGE_B``, then each ``LEAF_RANGE_l`` and ``LEAF_CREDIT_l``.
4. Send reads and writes.

Packets
-------

Registers are 64 bits wide and are always written whole. Addresses are register addresses, so address *n* and
*n* + 1 are adjacent 64-bit registers.

.. table:: Host request (``host_req_data``, 128 bits)

   ========== ========= ======================================
   Bits       Field     Meaning
   ========== ========= ======================================
   127:124    opcode    see the opcode table
   123:64     address   60-bit register address
   63:0       data      write data, zero for reads
   ========== ========= ======================================

.. table:: Tile request (``hub_req_data`` and ``leaf_req_data``, 118 bits)

   ========== ========= ======================================
   Bits       Field     Meaning
   ========== ========= ======================================
   117:114    opcode    as in the host request
   113:106    tag       hub tag of a read, zero for writes
   105:64     address   42-bit tile address (host address bits 41:0)
   63:0       data      write data, zero for reads
   ========== ========= ======================================

.. table:: Tile response (``leaf_rsp_data`` and ``hub_rsp_data``, 76 bits)

   ========== ========= ==================================================
   Bits       Field     Meaning
   ========== ========= ==================================================
   75:74      kind      01 read response, 10 configuration read response
   73:72      status    see the status table
   71:64      tag       tag of the request
   63:0       data      read data, zero with an error status
   ========== ========= ==================================================

The host response is ``host_rsp_data[63:0]`` with ``host_rsp_status[1:0]``.

Every request and response port of both levels is driven by a register. ``host_req_ready`` and ``host_rsp_valid``
also pass the ``host_rst_n`` gate given in Clocks and resets. While its valid is low, the data of an output port
holds the value of its last transfer, and is undefined only before the first transfer after reset.

.. table:: Opcodes

   ====== ============== ========================================================
   Code   Name           Meaning
   ====== ============== ========================================================
   1      READ           read one leaf register, answered
   2      WRITE          posted write of one leaf register, not answered
   3      BROADCAST      posted write of the same register at every present leaf
   4      CFG_READ       read one configuration register, answered
   5      CFG_WRITE      posted write of one configuration register
   other  (none)         dropped by the hub at decode and counted in ``HUB_DROPS``.
                         ``ROOT_DROPS`` counts one only where it reaches a tile's own
                         hub port
   ====== ============== ========================================================

.. table:: Response status

   ====== ============== ==========================================================
   Code   Name           Meaning
   ====== ============== ==========================================================
   0      OKAY           data is valid
   1      DECODE_ERROR   no range matched, the leaf is absent, or no such register
   2      RESET_ERROR    the core domain was reset while the read was outstanding
   3      (reserved)     never sent by the network
   ====== ============== ==========================================================

A leaf answers a READ with kind 01, status OKAY, the request's tag and the register value. The tile forwards leaf
responses unchanged.

Address maps
------------

Every range register has the same format: ``base`` in bits 17:0, ``limit`` in bits 49:32 and ``enable`` in bit 63.
A range matches an address segment *s* when it is enabled and base <= *s* <= limit. Where several ranges of one
level match, the lowest-numbered range wins. Other bits read as zero.

.. table:: Range comparisons

   ============== =================== ===================================
   Level          Register            Segment compared
   ============== =================== ===================================
   hub            ``TILE_RANGE_t``    host address bits 59:42
   root router    ``MID_RANGE_A/B``   tile address bits 41:24
   mid router     ``LEAF_RANGE_l``    tile address bits 41:24
   ============== =================== ===================================

Mid router A owns leaves 0 to 3 and mid router B leaves 4 to 7. A mid router compares an address only with the
ranges of its own four leaves. The leaf receives the whole 42-bit tile address and decodes the low bits itself.

Configuration packets address a register by host address bits 11:0. Bit 11 clear selects a hub register at bits
7:0. With bit 11 clear, bits 10:8 are ignored. Bit 11 set selects register bits 7:0 of the tile given by bits
10:8. Bits 59:12 are ignored. The hub sends a tile configuration packet to that tile with the register number in
tile address bits 7:0 and all other address bits zero.

Configuration registers
-----------------------

.. table:: Hub registers

   ======= ================ ====== =============================================================
   Offset  Name             Access Fields
   ======= ================ ====== =============================================================
   0x00+t  TILE_RANGE_t     RW     range of tile *t* (t = 0 to 7)
   0x10    BIST_CONTROL     W      bit 0 written as 1 starts memory BIST; reads as zero
   0x11    BIST_STATUS      R      bit 0 running, bit 1 done, bit 2 failed, bits 12:8 failing SRAMs
   0x12    HUB_DROPS        R      bits 15:0, requests and stray responses dropped by the hub, saturating
   ======= ================ ====== =============================================================

.. table:: Tile registers

   ========== ================ ====== ================================================================
   Offset     Name             Access Fields
   ========== ================ ====== ================================================================
   0x00       MID_RANGE_A      RW     range of mid router A (root router)
   0x01       MID_RANGE_B      RW     range of mid router B (root router)
   0x10+l     LEAF_RANGE_l     RW     range of leaf *l* (l = 0 to 7, in its mid router)
   0x20+l     LEAF_CREDIT_l    RW     bits 3:0, credit maximum of leaf *l*; zero marks the leaf absent
   0x30       ROOT_DROPS       R      bits 15:0, requests dropped by the root router, saturating
   0x31       MID_A_DROPS      R      bits 15:0, writes dropped by mid router A, saturating
   0x32       MID_B_DROPS      R      bits 15:0, writes dropped by mid router B, saturating
   ========== ================ ====== ================================================================

A CFG_READ of an offset that is not listed is answered with DECODE_ERROR. A CFG_WRITE to such an offset, or to a
read-only register, is ignored and not counted. The bits of ``BIST_STATUS`` that name SRAMs are, from bit 8:
``u_wcb_data0``, ``u_wcb_data1``, ``u_wcb_tag``, ``u_tag_table``, ``u_rob``.

Routing, errors and drops
-------------------------

.. table:: Outcome of a request at each level

   ============= ===================== ================================ ==================================
   Level         Case                  READ or CFG_READ                 WRITE
   ============= ===================== ================================ ==================================
   hub           no tile range         DECODE_ERROR from the hub        dropped, ``HUB_DROPS`` + 1
   root router   no mid range          DECODE_ERROR from the root       dropped, ``ROOT_DROPS`` + 1
   mid router    no leaf range         DECODE_ERROR from a reserved     dropped, ``MID_x_DROPS`` + 1
                                       response entry
   mid router    leaf credit max zero  DECODE_ERROR from a reserved     dropped, ``MID_x_DROPS`` + 1
                                       response entry
   hub           unknown opcode        not answered                     dropped at decode, ``HUB_DROPS`` + 1
   root router   unknown opcode        not answered                     dropped, ``ROOT_DROPS`` + 1, only
                                                                        where it reaches a tile's own hub
                                                                        port
   ============= ===================== ================================ ==================================

A BROADCAST is not decoded by range. The hub sends it to all eight tiles, the root router to both mid routers and
each mid router to every present leaf. Copies to absent leaves are dropped and not counted. A mid router sends a
broadcast only when every present leaf of its four has a credit and a free output register, so all its copies
leave in one cycle.

Flow control
------------

Leaf credits
   Each leaf port has a credit counter in its mid router. A request to the leaf takes one credit, and each pulse
   on ``leaf_req_credit`` returns one. A write to ``LEAF_CREDIT_l`` changes the counter by the difference between
   the new and the old maximum, so requests already at the leaf are still counted. The counter can go negative
   this way, and the leaf then gets nothing until enough credits return. Leaves send no credit pulses of their own
   after reset: the maximum that software writes gives the first credits. A request waits for its credit at the
   head of the mid router's input buffer and is loaded into the leaf output register only with a credit, so a
   credit write queued behind it never changes the count it waits on.

Request slot reservation
   A READ or CFG_READ for a mid router waits in that mid router's two-entry input buffer until one of its
   response entries is free, or is freed in the same cycle. The entry is reserved when the read is loaded into
   the leaf output register, or accepted for a local answer, and is free again in the cycle in which its response
   moves to the select register. No leaf gets a read without a reserved entry, so a response never waits for
   space on its way up and response return is free of deadlock. A leaf sends no back pressure on responses, and a
   leaf response that arrives while no read of that leaf is waiting is ignored. The root router checks only for
   space in the mid router's input buffer. Counting entries at the root would keep each entry busy for 5 or more
   cycles and cost the one-response-per-cycle rate.

Hub to tile request credits
   The root router's input FIFO holds 8 requests. Behind it a head register and a decode register hold one
   request each, and these are not counted in the credits. The hub keeps one credit counter per tile, reset to zero. Each
   pulse on ``hub_req_credit`` returns one credit. A tile sends 8 pulses, one per cycle, once all of it is out of
   reset, and one pulse for each FIFO entry freed afterwards. The hub sends a request only with a credit.

Tile to hub response credits
   The tile keeps one response credit counter, reset to zero, of at most 15 credits. Each pulse on
   ``hub_rsp_credit`` returns one, and more than 15 outstanding credits is a protocol error. The hub's response
   FIFO for each tile holds 4 responses. The hub sends its 4 initial pulses in 4 consecutive cycles, starting 2
   cycles after the tile's first request credit, because a tile ignores its inputs until all of it is out of
   reset. A tile bench may give any count from 1 to 15.

Ordering
--------

Responses leave the host port in the order in which the host sent the reads (READ and CFG_READ), whatever order
the tiles return them in. The hub gives each read the next of 256 tags and holds at most 256 reads from tag
assignment until their responses leave the reorder buffer. A tag is free again when its response leaves the
reorder buffer for the host response FIFO.

Within one tile the requests to one leaf arrive in the order in which the hub issued them, and each mid router
returns its responses in the order in which it sent the reads. Responses of the two mid routers may pass each
other in the root router, and responses of different tiles in the hub.

Write combining
~~~~~~~~~~~~~~~

The hub merges posted writes to the same two-register group before they are issued. A group is host address bits
59:1, so registers 2*g* and 2*g* + 1 form group *g*. The buffer is direct-mapped with 128 entries indexed by
address bits 7:1. ``u_wcb_data0`` holds the even register, ``u_wcb_data1`` the odd one and ``u_wcb_tag`` the tile
number and address bits 59:8. Each entry has a valid bit for each register and the buffer keeps a count of valid
entries, all in flip-flops with synchronous reset.

The rules are:

* A WRITE to a held group stores its data and sets its register's valid bit. Only the last value written to a
  register while it is held is issued.
* A WRITE to another group at a held index evicts that entry first.
* A WRITE that matches no tile range is dropped before the lookup and evicts nothing.
* A READ of a held group evicts that entry first and is issued after the eviction.
* A READ of a group that is not held is issued at once and may pass held writes of other groups.
* A BROADCAST, every CFG_WRITE and a BIST start wait until every earlier request has left the lookup pipeline and
  updated the tag, data and valid bits. They then evict every valid entry and are issued after the evictions.
* An entry that has not been written for 64 core cycles is evicted. Each entry has an age that advances every 32
  cycles, so an entry becomes eligible 33 to 64 cycles after its last write. Eligible entries are evicted ahead
  of new lookups, taking turns with them so that neither waits for ever.
* An eviction issues the valid registers of the entry as separate WRITE requests, the even register first.

Every lookup compares its index with the tag writes still in the pipeline. The tag is read in the cycle of the
lookup and written two cycles later, and a lookup whose index matches a pending tag write stalls until that write
has landed. Every operation between its lookup and its update counts for this compare: a WRITE, a READ that
evicts, and every eviction, idle evictions included. The lookup stage holds one operation at a time, so a new
lookup waits for the previous one whatever its index, which meets this rule with the fewest comparators. The tag
SRAM is written only when a WRITE takes an entry for a new group, and no lookup reads an SRAM in a cycle in which
the update stage writes one. A lone held WRITE reaches its leaf within 128 core cycles
of leaving the request FIFO when its tile takes requests. A full buffer that ages out at once takes about 3 to 5
cycles an entry.

The hub takes a READ every 2 cycles, a WRITE that combines every 2 cycles and a WRITE that allocates an entry
every 3 cycles. Broadcasts and tile configuration writes pass at one per cycle. A CFG_READ, a hub register write
and a READ that the hub answers take 2 cycles, and a ``TILE_RANGE_t`` write at least 3. An eviction issues at most
one word every 3 cycles. A CFG_READ of a tile register does not touch the buffer. Tags and the tile number are
assigned when a request is taken from the request FIFO, and while all 256 tags are in use every request waits.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A CFG_WRITE to a hub range or a BIST start also waits until no request is left in the write-combine output
register or the tile port registers, so that no request is routed by a mixture of the old and the new map. The
hub takes no new request while such a write waits, so later requests are decoded by the new map. A BIST start
also waits until the response of every earlier read has left the reorder buffer. A broadcast, a hub range write
and a BIST start wait for as long as any tile gives no request credit.

Tile configuration packets travel in order with the tile's other requests. A tile register change takes effect
when the packet reaches the unit that holds the register, so the requests ahead of it use the old map and those
behind it the new one. ``MID_RANGE_A`` and ``MID_RANGE_B`` change when the packet enters the root router's
decode register. ``LEAF_RANGE_l`` changes when it enters the mid router's input buffer, where a CFG_READ of it
also takes its value. ``LEAF_CREDIT_l`` changes when the packet leaves that buffer. The root router decodes tile
configuration packets by tile address bits 7:0 alone.

Memory BIST
-----------

Writing 1 to bit 0 of ``BIST_CONTROL`` starts a March C- test of all five SRAMs in parallel through their
wrappers: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, with all-zero and all-one words. The start
waits as described above. While BIST runs, the hub serves only a CFG_READ of its own registers at the head of its
request queue, and every other request waits behind it. ``BIST_STATUS`` shows running until the test ends, then
done and the failing SRAMs. The WCB valid bits are clear after BIST, and the contents of the SRAMs are undefined.
A core reset stops BIST and clears its status.

The failed bit and the bit of a failing SRAM are set from the first mismatch, while ``BIST_STATUS`` still shows
running. March C- takes 2,560 SRAM cycles. With one CFG_READ outstanding at a time, a poll took 16.3 ns and the
answer that read done came 2,586 ns after the start was offered (run bist-01).

``make bist`` runs the test on the final netlists of both levels (``ran_top/final.v`` and ``ran_tile/final.v`` of
the build folder) in Verilator, without delays, with cell models built from the ASAP7 Liberty files and the SRAM
models of ``sim/``. Its testbench resets both domains, writes 1 to ``BIST_CONTROL`` with a CFG_WRITE on the host
port and polls ``BIST_STATUS`` until it shows done. The run passes when the status reads done with no failing SRAM.
A second run replaces the 128x64 model with ``tests/cases/fakeram7_128x64_stuck.sv``, in which bit 37 of word 77
of ``u_wcb_data1`` alone reads as 1, and it must end done and failed with exactly ``u_wcb_data1`` failing
(``BIST_STATUS`` 0x206). The target fails if either run ends otherwise or cannot run. Run bist-01 gave both
outcomes on the final netlists of runs top-08 and tile-09.

Clocks and resets
-----------------

.. table:: Clocks

   ============== =========== ============ ====================================================
   Clock          Function    Shift        Domain
   ============== =========== ============ ====================================================
   ``core_clk``   1.000 ns    10.000 ns    hub core logic and all tiles
   ``host_clk``   1.250 ns    10.000 ns    host side of the hub, asynchronous to ``core_clk``
   ============== =========== ============ ====================================================

Only the two asynchronous FIFOs cross between the clocks, with Gray-coded pointers through two-flop synchronizers
(``ran_sync``). ``core_rst_n`` and ``host_rst_n`` are asynchronous active-low inputs of ``ran_top``. Each is
synchronized in its own domain and into the other domain, and all flip-flops use synchronous reset.
``host_rst_n`` also gates ``host_req_ready`` and ``host_rsp_valid`` directly, so both are low while ``host_rst_n``
is low, at power-up as at any later host reset.

* Both resets must be asserted together at power-up with both clocks running. ``host_rst_n`` must stay low for at
  least 4 ``host_clk`` cycles and ``core_rst_n`` for at least 16 ``core_clk`` cycles. The 16 cycles cover the
  synchronizer and the hub's tile reset register, the tile's reset stages and the registers on its credit and
  response outputs, so that no tile leaves reset before the hub and the leaves have seen it, and no stale credit or
  response reaches a hub or leaf that has already left reset. The hub ignores ``hub_req_credit`` and tile responses
  while it is in reset.
* Each side of the FIFOs steps through four Gray-coded states: run, stop, clear and ready. A side stops on its own
  reset, on the other domain's reset synchronized into it, or when it sees the other side stop. It clears its
  pointers only once the other side shows stop or clear, and runs again only once the other side shows ready or
  run. ``host_req_ready`` is low while ``host_rst_n`` is low, and otherwise (a core reset alone) from the host side's
  stop. It rises at the edge at which the host side runs again, and a request already offered is taken at the
  next edge.
* A core reset alone discards all core-side state, the held writes and the requests still in the request FIFO.
  The host side answers every read that it still counts as outstanding with RESET_ERROR and zero data, in order,
  once both sides run again and before any other response. A read is outstanding from its acceptance at the host
  port until its response is loaded into the host response register. A response already offered when the reset
  is seen stays offered until it is taken. Posted writes accepted before the reset may or may not have reached
  their leaves.
* A host reset alone clears the host side and both FIFOs. From the edge after the synchronized host reset first
  appears in the core domain, the core side takes no further request from the request FIFO. A request taken at
  that first edge is handled like any other taken before the reset, so its response is discarded. It completes the requests that it had taken, so their writes
  still reach the leaves, and discards the responses of every read that it took before. A write still in the
  request FIFO may or may not reach its leaf.
* The hub drives each tile's ``core_rst_n`` from a register. Every unit of the tile enters reset at the first
  edge that samples ``core_rst_n`` low, and the tile's port valids are low from that edge. All units leave reset
  together. If R1 is the first edge that samples ``core_rst_n`` high, the first ``hub_req_credit`` pulse comes in
  the cycle after edge R4. The tile takes its leaf and hub inputs from edge R4 on and ignores them before it.
  Leaves are reset with the chip's ``core_rst_n`` and discard their requests, responses and credits across the
  reset.
* After a reset all ranges are disabled, all leaf credit maximums and counters are zero, and the drop counters
  are zero.

Test
----

All flip-flops are replaced by scan flip-flops (``SDFH``) after synthesis. Chains stay in one clock domain: 8 per
tile, 4 in the hub's core domain and 1 in its host domain. ``ran_tile`` has ``scan_in[7:0]`` and
``scan_out[7:0]``. ``ran_top`` has ``scan_in[12:0]`` and ``scan_out[12:0]``: chains 0 to 7 run through the
same-numbered chain of tiles 0 to 7 in series, chains 8 to 11 through the hub's core domain and chain 12 through
its host domain. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. ``scan_en`` also enables every clock
gate, and every clock gate enable is forced on during reset so that reset reaches gated registers.

The chains are stitched after global placement, one clock-gate branch at a time. A domain's branches are taken in
the order of their mean position along a U that leaves the chains' ports and comes back to them, the flops of each
branch in a walk from the flop nearest to the previous one, and the sequence is cut into chains of equal length. A
shift hop then crosses from one branch to another only where a branch ends, about 60 times in a tile and 70 times
in the hub, so the clock skew between branches meets few scan paths. In exchange the scan wires are longer than
with chains in placement bands (16,300 against 7,200 um in the tile).

Units
-----

.. table:: Units

   ===================== ==========================================================================
   Unit                  Job
   ===================== ==========================================================================
   ``ran_host_if``       host port registers, both asynchronous FIFOs, reset synchronizers and
                         handshake, RESET_ERROR answers
   ``ran_cfg``           hub registers and the tile range decode
   ``ran_wcb``           tag assignment, opcode decode and the write-combine buffer pipeline
   ``ran_issue``         one output register and request credit counter per tile, broadcast copies,
                         tile reset registers
   ``ran_tag_table``     a 32-bit record per outstanding read in ``u_tag_table``
   ``ran_rsp_merge``     one response FIFO of 4 per tile and the hub's own responses, round robin
   ``ran_rob``           reorder buffer ``u_rob`` with valid and status bits in flip-flops
   ``ran_mbist``         March C- over the five SRAMs
   ``ran_hub``           the hub, all of the above
   ``ran_root_router``   input FIFO, root registers, mid router select, response merge of mid router A,
                         mid router B and its own answers in round robin
   ``ran_mid_router``    leaf output registers, credits, response entries, in-order return
   ``ran_tile``          root router, two mid routers, transport stages for mid router B
   ``ran_sram_*``        SRAM wrappers with the BIST port
   ``ran_clock_gate``    clock gate cell with test enable on ``scan_en``
   ``ran_sync``          two-flop synchronizer
   ===================== ==========================================================================

Response path and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A response passes these registers in the tile: the response entry, written straight from the leaf port, the mid
router's select stage, the root merge register and the hub port output register. Mid router B lies about 125 um
from the root and has one transport stage each way, which adds a register on its responses. The latency is counted
from the cycle in which a response is valid at the leaf port to the cycle in which it is valid at the hub port. It
is 4 cycles for leaves 0 to 3 and 5 for leaves 4 to 7, within the specification's limit of 7. A request takes 5
cycles from the hub port to a leaf of mid router A and 6 to one of mid router B.

The in-order selection in the mid router takes one cycle. The head of the ordering queue names the response entry
of the oldest read. When that entry is filled, it moves to the select register, the queue advances and the entry
is free again in the same cycle, so a new read can reserve it.

The testbench leaf answers a request taken at edge *n* at edge *n* + 1. With it, an entry is busy for 4 cycles. With
``MID_RSP_ENTRIES`` = 4 one mid router returns one response per cycle for any mix of its leaves. With 2 entries it
returns one every two cycles. ``MID_RSP_ENTRIES`` is legal from 2 to 8. The plan was 4. The tile is built with 8,
the value that brings it nearest to its planned 24,000 cells (21,609 cells at synthesis against 17,147 with 4).

Hub pipeline
~~~~~~~~~~~~

The hub's SRAMs are single-port. The host port delivers at most 0.8 requests per core cycle. A WRITE or READ that
looks up the buffer reads the tag in one cycle and may write it two cycles later, so lookups are limited to about
one every two cycles when they write. The tag table is written when a read is issued and read when its response
returns, so reads are accepted at up to one every two core cycles. The reorder buffer is written only for a
response that arrives before its turn. The response at the head goes straight to the host FIFO.

Inside the hub the units exchange these streams, all in the core domain with valid and ready:

.. table:: Hub internal streams

   ==================== =================== ================== ===============================================
   Stream               From                To                 Content
   ==================== =================== ================== ===============================================
   request              ``ran_host_if``     ``ran_wcb``        128-bit host request
   issue                ``ran_wcb``         ``ran_issue``      tile number or broadcast, 118-bit tile request
   record               ``ran_issue``       ``ran_tag_table``  tag and 32-bit record of a read sent to a tile
   local response       ``ran_issue``       ``ran_rsp_merge``  tag, status and data of a hub answer
   tile response        ``ran_rsp_merge``   ``ran_tag_table``  76-bit tile response
   ordered response     ``ran_tag_table``   ``ran_rob``        tag, status and data, checked against its record
   host response        ``ran_rob``         ``ran_host_if``    64 data and 2 status bits
   ==================== =================== ================== ===============================================

A response whose tag has no outstanding record, or whose tile differs from the record's, is dropped and counted
in ``HUB_DROPS``.

Hub size
~~~~~~~~

The plan estimated the hub at 14,000 cells. Synthesis gives 27,370 cells, of which 8,120 are flip-flops (run
top-06), because the hub keeps its queues, valid bits and status bits in flip-flops and not in the SRAMs. The
rest, about 2.4 cells per flip-flop, is the logic that selects, compares and steers them. The count stays under
the ceiling of 28,000 cells, twice the estimate.

.. table:: Hub flip-flops by unit

   ================= =========== ===============================================================================
   Unit              Flip-flops  Main registers
   ================= =========== ===============================================================================
   ``ran_rsp_merge`` 2,625       8 tiles x 4 response entries x 74 bits (2,368), pointers and credits
   ``ran_host_if``   1,737       request FIFO 8 x 128 bits (1,024), response FIFO 8 x 66 bits (528), host
                                 response register (64)
   ``ran_rob``       1,054       2 status bits (512), a stored bit (256) and a head select bit (256) per reorder
                                 slot
   ``ran_issue``     985         one 118-bit request register per tile (944), request credits (32)
   ``ran_wcb``       972         age and valid bits of the buffer's 128 groups (512), lookup and update pipeline
   ``ran_tag_table`` 412         an outstanding bit per tag (256), check and output registers (156)
   ``ran_cfg``       312         base and limit of 8 tile ranges (288), drop counter and enables
   ``ran_mbist``     23          address, element and status
   ================= =========== ===============================================================================

Floorplan
---------

The tile is a 5:1 strip with its long axis along x, placed between two packet-pipeline neighbors. Its outline is
derived from the synthesized cells and taps at 58% utilization of the core: 180.9 x 36.18 um with 8 response
entries. The hub port is on the west short edge on M4 and M6, with ``core_clk`` at its middle. The root router
fills the west fifth of the strip, mid router A is centred at about a third of the length, east of the root, and
mid router B at three quarters, with the transport stages between them. Leaves 0 and 1 are on the north edge and 2
and 3 on the south edge of the west half, and leaves 4 to 7 lie the same way on the east half. Each leaf's 197 pins
are spread over its eighth of the edge on M5, request data first, then its three control pins, then response data.
The leaf registers lie within 75 um of their leaf pins (69.3 um at global placement in run tile-11). Each of a mid
router's 8 response entries takes data from all four of its leaf ports, on both long edges, so the entries lie
between the edges and up to a quarter of the strip away from the farthest leaf. The leaf inputs still meet their
400 ps budget with 61.0 ps to spare at the slow corner (run tile-12).
The tile routes signals on M1 to M6, and its power pins are its M6 straps. The scan ports are at the hub edge. The
8 scan chains follow the clock-gate branches (see Test), so chain 0 starts and chain 7 ends near the hub edge and the
others start and end along the strip.

The top has two stacks of four tiles with the hub column between them, 431.9 x 182.8 um in all. Tiles 0 to 3 form
the west stack from north to south and are mirrored (MY), so that every hub port faces the hub. Tiles 4 to 7 form
the east stack from south to north, so that the scan chains run through the tiles in a U from the north edge and
back. Tiles in a stack are 9.71 to 9.90 um apart. The hub column is 70 um wide. The five SRAMs are stacked on its
center line from the south, the three write-combine SRAMs facing west and the tag table and reorder buffer facing
east, with 27 um left free at the north end for the host interface. The per-tile issue and response registers lie
at each tile's end. The host port and both clocks enter at the north edge of the hub column. The top routes signals
on M1 to M7. M8 and M9 carry only power, from bumps on a 50 um grid.

A leaf edge of a tile that lies on the die edge (the north edge of tiles 0 and 7, the south edge of tiles 3 and 4)
has its pins on that edge on M5, in line with the tile's own pins. The other 48 leaf ports face another tile across
a channel. Their pins lie on M7 in the channel, 2.5 um from the tile (``CHANNEL_PIN_OFFSET``), each on the free M7
track nearest to its tile pin, and the packet-pipeline wiring lands on them from above. Each leaf port has a buffer
in the first rows beside its tile pin, so a leaf wire is a few um long. The tile flow still closes the tile's leaf
inputs 50 ps early (``LEAF_INPUT_MARGIN``), and every tile is clocked at the hub's mean. The pin plan is one script
(``flow/scripts/top_pins.tcl``), and *Albatross-RAN integration notes* lists the pins by edge.

Die-edge pin plan
~~~~~~~~~~~~~~~~~

A plan that brings every leaf port to the die edge was built and checked, and is kept in the pin plan script
(``LEAF_PIN_PLAN`` die_edge). It does not route, so the flow builds the channel plan above, and the die-edge target
stands as a miss in the pending list. Tiles 0, 1, 6 and 7 brought their leaf ports to the north edge and tiles 2
to 5 to the south edge. Every leaf wire of an inner edge rose to M7 in its channel and ran straight over the tiles
to an M7 pin within 2.6 um of the x position of its tile pin, and in each channel the leaf nearest to the stack's
outer end ran along the channel on M2, M4 and M6 to the side edge. The longest leaf wire crossed two tiles, about
89 um, and took about 85 ps of the leaf inputs' 400 ps at the slow corner with its buffer, so the inner tiles were
clocked 25 ps after the hub (``TILE_INNER_OFFSET``). The M7 tracks over the outer tiles set that plan. Three leaf
edges of 788 pins each cross an outer tile, and the budget of one tile column (180.9 um) was:

.. table:: M7 budget over an outer tile, die-edge plan

   ===================================================== ========= ==============================================
   Item                                                  Tracks    Note
   ===================================================== ========= ==============================================
   M7 tracks at 64 nm pitch                              2,827
   free beside M7 straps every 5.4 um                    2,075     VDD and VSS straps of 0.544 um, with spacing
   free beside every second strap pair                   2,445     the top's grid over the outer tiles
   channel pins at the stack's outer end                 197       one leaf per tile edge, 394 of a channel's
                                                                   535 free M2, M4 and M6 tracks there
   leaf wires over the outer tile                        1,773     3 x (788 - 197), 73% of the free tracks
   ===================================================== ========= ==============================================

The global route of that plan ended with 1,131 overflows after 50 congestion iterations (run top-12, 1,201 in run
top-13). Of 1,168 left on run top-13's guides, 572 lay at the tile edges, where the tile pins lie in the router's
cell row inside the tile, 343 at the stacks' outer ends, where 394 escaping wires met about 400 router tracks, and
183 at the ends of the hub column. Spreading the pins over the free quarter of the edge or keeping one more spare
track per router cell made it worse.

Power and IR drop
-----------------

The specification allows a static drop of 3% on each rail at 1.25 times power-virus power, for the tile's and the
top's drops together. Static drop is linear in current, so this is 2.4% at the power that the virus workload gives.
It is shared as 0.5% inside the tile, from its M6 pins, and 1.9% at the top, from the bumps to the tile pins and hub
cells. Each SRAM counts as 3 mW.

Power virus
~~~~~~~~~~~

The power virus is the workload run of the top testbench (``+test=workload``). Broadcast writes and reads enter
through the same host port, so a read sent among the broadcasts would take the place of one. The virus therefore
sends its reads first. With every leaf holding its answers, it sends two reads to each of the 64 leaves, which fills
the 8 response entries of every mid router. A third read to a leaf would wait in the mid router's input buffer and
stop every broadcast behind it. The host then sends 320 broadcast writes to one register back to back at its full
rate, 0x5555... and 0xAAAA... in turn. Once the first four have reached every leaf, the leaves answer all their reads
at once, with 0x5555... or 0xAAAA.... The testbench fails unless every leaf holds exactly two reads before the
broadcasts, every broadcast copy arrives, and every leaf answers within the window.

The window opens at the clock edge that drives the first leaf answer. It closes when the host port has taken the
last of the 128 responses, or at the last broadcast copy if that comes first. Power and IR drop use the activity of
this window only, and sign-off's power check takes the same window (``virus_start_ns`` to ``virus_end_ns``). The
testbench prints the window's rates as ``FIGURE`` lines. Sign-off counts each tile of the top at 11.3 mW
(``power.macro_mw``), its power in the window at the typical corner, because the tile's own sign-off workload
loads it less (9.52 mW against 11.24 mW in run virus-01).

In this window each tile returns its 16 responses, and these limits apply:

.. table:: Response rate limits in the virus window

   ============================== ======================================= ==============================
   Limit                          Cause                                   Responses per core cycle
                                                                          per tile
   ============================== ======================================= ==============================
   in-order return                one per mid router and cycle            2
   root merge and hub port        one response per cycle                  1
   hub response merge             one tile response per core cycle        0.125
   host response port             one per host cycle, 0.8 per core cycle  0.1
   ============================== ======================================= ==============================

The host port bounds the window to at least 160 core cycles (128 responses at 0.8 per core cycle), which is 0.1
responses per core cycle per tile. The window is longer because the reorder buffer writes every response that
arrives out of turn into its SRAM, and reads none out while responses keep arriving from the tiles. The host port
therefore stops after the first 8 responses until the tiles have delivered their last one.

.. table:: Virus window on the final netlists of runs top-08 and tile-09 (run virus-01)

   ===================================================== ===========================
   Figure                                                Value
   ===================================================== ===========================
   window                                                300 core cycles
   broadcasts per core cycle into each tile              0.800
   leaf responses per core cycle per tile                0.053
   leaf responses per core cycle per leaf port           0.0067 (2 in the window)
   host responses per core cycle                         0.427
   ===================================================== ===========================

The top's grid has changed once since the first routed top. The first grid (run top-04) had M7 straps every
10.8 um and the M8 and M9 mesh every 10 um, which put one strap of each net under a bump pad. The final grid has M7
every 5.4 um and the mesh every 5 um, with three straps of each net under every pad. It also stops the hub's and
channels' M5 and M6 straps 1 um short of the tiles. With the die-edge pin plan it left out every second M7 strap
pair over the outer tiles, where the leaf wires crossed (``GRID_M7_TILE_STEP`` 2); the channel plan keeps every
pair. The grid stage builds the final grid, and ``GRID_VARIANT=first`` makes it build the
first one again.

``make ir-map`` maps the finished top with its own grid. ``make ir-map-before`` takes the finished top, removes its
grid, builds the first grid in its place with the grid stage, writes the bump feed points from that grid and runs
the same map with the same activity, scale and tile drop. ``make ir-map-rebuilt`` does the same with the final
grid, which you need only for a top that was routed with an earlier grid. The signal wires stay as they were
routed, so the rebuilt database serves the map alone, and the grid stage's log counts the new grid shapes on M1
to M7 that the old grid and the macros' supply pins did not cover. Each map writes a picture of both rails
(``ir_map_after.svg``, ``ir_map_before.svg`` or ``ir_map_rebuilt.svg``) beside its report, or into
``IR_IMAGE_FOLDER`` if you set it. The colors run from 0 to the 3% limit in every picture, so two maps compare
directly.

RTL freeze
----------

The RTL is frozen at commit 2949619: both levels were placed, given their clock trees and routed from it (runs
tile-05 and top-03 on). From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. One change has followed, the ``host_rst_n`` gate on ``host_req_ready``
and ``host_rsp_valid`` (commit a9bcfe9, see Clocks and resets), and the top is laid out again from it.

The top's worst setup path at global route runs through the response merge's 32-way entry select (run top-03).
A register stage in front of that select would take one more cycle of the latency budget (5 of 7 cycles are used),
but the path is closed first by placement and repair, so it is not part of the frozen RTL. If the routed top's
sign-off run still misses on that path, its report is the reason for the change.
