Protocol models
===============

The ordering, replay and credit rules of Albatross-RAN are checked with two Murphi models before the RTL of
``ran_wcb`` and the routers is relied on. The message model follows every request, response and credit through
the hub and one tile, one message at a time. The pipeline model follows the write-combine buffer cycle by cycle,
with its SRAMs, valid bits and stalls. Both are explicit-state models, so every interleaving up to the size given
below is explored.

Running the models
------------------

You need ``rumur`` (Debian package rumur) and ``gcc``. Run::

   make model              # or models/run.sh
   models/run.sh --broken  # the variants that must fail

``models/run.sh`` writes each configured model to ``build/model/``, generates its verifier with rumur, compiles it
with ``gcc -O2 -mcx16`` (two at a time) and runs it with two threads and a limit of 300 s. It prints one line per
run and ends with ``N passed, N failed``. It exits non-zero on any counterexample, deadlock, compile error or
time-out. You can name runs to check only those, for example ``models/run.sh wcb_pipeline``.

With ``--broken`` the script checks variants in which one rule is taken away. Each of them must end with a
counterexample, so the expected result is ``0 passed, 8 failed`` and a non-zero exit. The variants use one thread,
which keeps the search breadth-first and the counterexample a shortest one. For each failure the script prints the
property that failed and the rules that fired on the way, and keeps the whole trace in
``build/model/NAME.log``.

Message model
-------------

``models/ran_messages.m`` holds the host, the hub and one tile with two leaves.

.. table:: Contents of the message model

   ===================== =========================================================================================
   Part                  What is modelled
   ===================== =========================================================================================
   host                  requests in host order, one response FIFO, a check of every response against a
                         reference that applies each request in host order
   hub                   request FIFO, tag assignment, write-combine buffer with one entry (lookups are atomic),
                         eviction on conflict, on a read of the held group, before broadcasts and configuration
                         writes, and idle eviction at any time, issue queue, request credits, tag records,
                         reorder buffer, hub answers, BIST
   wires                 request and response credit pulses in flight (in the reset runs)
   root router           input FIFO, mid router select, broadcast copies, decode errors, mid range registers,
                         the response entry check before a read leaves
   mid routers           input register, leaf output registers, leaf credit counters and maximums, leaf ranges,
                         response entries reserved at the output register, ordering queue, select register
   leaves                request buffers, registers, in-order answers and credit pulses
   resets                core reset in the order in which hub, leaves and tile see it, host reset with the core
                         side seeing it later
   ===================== =========================================================================================

.. table:: Size of the message model

   ============================== ================ ===========================================================
   Item                           Model            Design
   ============================== ================ ===========================================================
   tiles                          1                8
   leaves                         2                64
   leaf registers                 2 per leaf, one  any
                                  group, one index
   response entries per mid       2                ``MID_RSP_ENTRIES`` = 4 (2 to 8)
   tags                           2                256
   root input FIFO                2                8
   hub response FIFO per tile     1                4
   leaf buffers, credit maximum   1 (2 in the      set by ``LEAF_CREDIT_l``, up to 15
                                  configuration
                                  run)
   host FIFOs                     1 each           8 each
   host requests per run          4 (3 in the      unbounded
                                  reset run)
   ============================== ================ ===========================================================

Register values are the serial number of the write that set them, so a stale or repeated write is told apart
from the right one. Five runs share the model and differ in the requests that the host may send.

.. table:: Runs of the message model

   ================================ =================================================================================
   Run                              Host requests and start
   ================================ =================================================================================
   ``messages_traffic``             READ, WRITE, BROADCAST and ``LEAF_CREDIT_l`` writes, leaf 0 under mid router A
                                    and leaf 1 under mid router B, network configured with credit 1
   ``messages_traffic_shared_mid``  the same with both leaves under mid router A, and ``LEAF_CREDIT`` writes for
                                    leaf 1 only
   ``messages_configuration``       READ and WRITE of one register per leaf, writes of ``TILE_RANGE``,
                                    ``MID_RANGE``, ``LEAF_RANGE`` and ``LEAF_CREDIT`` (0 to 2), CFG_READ of
                                    ``LEAF_CREDIT``, from the state after reset with every range disabled
   ``messages_resets``              READ, WRITE and CFG_READ of ``LEAF_CREDIT``, and one core reset or one host
                                    reset at any point, with requests right after the reset ends
   ``messages_bist``                READ, WRITE, BIST start and CFG_READ of ``BIST_STATUS``
   ================================ =================================================================================

The model checks these properties in every reachable state:

* Ownership. A leaf response lands only in a reserved entry that belongs to its own read, the ordering queue holds
  exactly the entries in use, a tag is given only when it is free, and a reorder buffer slot is written once.
* Data. Every response has the status and the value that the host-order reference gives. A drained network holds
  the last value written to every register and the configuration that host order gives.
* Order. Responses reach the host in host order, and the host never gets a response that it did not ask for.
* Credits. No request arrives at a full root FIFO or leaf buffer, no response at a full hub FIFO, and no credit
  counter goes above its maximum.
* BIST. No access to the write-combine buffer, the tag table or the reorder buffer while BIST runs.
* Deadlock. Apart from the drained network at the end of a run, no reachable state is one in which no rule can
  change anything. A request that is never answered or never delivered shows up as such a state.

The message model leaves out timing and latency, the address ranges beyond their enable bits (no overlaps), the
drop counters, unknown opcodes, the other tiles, the transport stage of mid router B and the root merge register.
The write-combine buffer is one entry with atomic lookups, and the idle eviction may happen at any time rather
than after 32 to 64 cycles. Outside the reset run, credit pulses reach their counter at once. Each run has at most
one reset.

Pipeline model
--------------

``models/ran_wcb_pipeline.m`` holds the write-combine buffer of ``ran_wcb`` cycle by cycle: the tag SRAM and the
two data SRAMs (single-port), the valid flip-flops and their count, three pipeline stages and the issue register.
One rule is one core cycle. In each cycle:

1. The issue unit takes the issue register, if the model lets it be ready in that cycle.
2. The compare stage works on the operation that looked up in an earlier cycle. In its first cycle it compares
   the tag that the lookup read with the request's group and reads the valid bits. It then issues one item per
   cycle: the valid registers of the entry to evict, even first, and then the READ. It holds while the issue
   register is full.
3. The lookup stage reads the tag and both data words at one index, if the compare stage is free at the end of the
   cycle, the update stage writes no SRAM in this cycle, and no operation in the compare or update stage has the
   same index. It takes the waiting request. With a broadcast or configuration write waiting, it takes the next
   eviction of the flush walk instead, and with no request waiting it may take an idle eviction.
4. The update stage, two cycles after the lookup, writes the tag SRAM when a WRITE takes the entry for a new group,
   writes the data SRAM of the written register, and sets or clears single valid bits and the count.

A broadcast or configuration write waits until no READ or WRITE is left in the pipeline, walks the indices in
order and evicts each held entry through the lookup pipeline, and leaves through the issue register once the
pipeline is empty and the count is zero. A BIST start behaves the same way here.

The model has two indices and five registers: registers 0 and 1 of leaf 0 (one group at index 0), register 2 of
leaf 0 (index 1), and registers 0 and 1 of leaf 4 (another group at index 0). The host sends up to five requests:
READ or WRITE of any of these registers, BROADCAST of register 0 or 1, and a configuration write. It may leave any
number of idle cycles between them, and an idle eviction may take any held entry in any free cycle.

It checks:

* A READ sees at its leaf, when it leaves the issue register, the last value written before it in host order.
* Every write that leaves is newer than the value its leaf holds, so none is issued twice or after a newer one.
* An eviction clears only valid bits that are set, so no entry is evicted twice.
* A broadcast or configuration write leaves only with the buffer empty and every earlier write at its leaf.
* The valid count equals the number of entries with a valid bit.
* Once the buffer has drained, every register holds its last written value, so no valid bit was lost.
* Liveness. From every reachable state, a state is reachable in which every request has left and the buffer is
  empty.

The pipeline model leaves out the tile decode and dropped writes, tags and read responses (reads are checked where
they leave the buffer, since the network keeps the order of requests to one leaf), the 64-cycle age of the idle
eviction and the 128-cycle bound on a write, and the BIST run itself.

Results
-------

.. table:: Results of ``models/run.sh`` (two threads, 300 s limit per run)

   ================================ =========== ============= ========= =================================
   Run                              Requests    States        Time      Result
   ================================ =========== ============= ========= =================================
   ``messages_traffic``             4           6,791,632     83 s      no error
   ``messages_traffic_shared_mid``  4           4,660,684     56 s      no error
   ``messages_configuration``       4           1,256,453     14 s      no error
   ``messages_resets``              3           2,266,012     26 s      no error
   ``messages_bist``                4           1,211,030     12 s      no error
   ``wcb_pipeline``                 5           2,554,114     115 s     no error
   ================================ =========== ============= ========= =================================

The whole script took 361 s, of which 55 s went to compiling the six verifiers two at a time. The message model's
five runs take about 4 minutes with their compilation, and the pipeline model about 2 minutes. The limit of
300 s applies to each run, and a model that grows past it must be cut down again.

Decisions the models rest on
----------------------------

The specification leaves these points open. The models take the choice given here, and the RTL must do the same
or be checked again.

* The valid bits are read in the compare stage and changed in the update stage, one bit at a time, together with
  the count. The tag SRAM is written only when a WRITE takes the entry for a new group.
* A lookup does not read in a cycle in which the update stage writes an SRAM.
* The flush walk of a broadcast, a configuration write and a BIST start evicts entries in index order through the
  lookup pipeline, after the earlier requests have left it.
* The root router sends a read to a mid router whenever the mid router's input buffer has space, and the read
  waits at the head of that buffer until one of the mid router's response entries is free (*Albatross-RAN
  specification*, Request slot reservation). A CFG_READ of a mid router register and a read of an absent or
  unmapped leaf take their entry in the mid router and are answered from it in order. The message model does not
  follow this rule. It still uses a stricter one, in which the root router lets a read go only when the mid
  router's single input register is empty and the mid router has a free response entry, and the mid router
  asserts that an entry is free when it takes the read. The model has not been run with the rule of the RTL, so
  this rule is not model-checked.
* The response at the head of the reorder buffer waits in place while the host response FIFO is full, and the
  responses behind it wait too. While BIST runs, no response is therefore written to ``u_rob``.
* A read counts as outstanding from its acceptance at the host port until its response is loaded into the host
  response register, as the specification defines it. A core reset alone answers every such read with
  RESET_ERROR, including one whose response is still in the response FIFO, since that reset clears the FIFO.
* At a host reset alone, a posted write still in the request FIFO may or may not reach its leaf, depending on
  whether the core side had taken it.
* After a core reset, a leaf register holds whatever its leaf keeps across the reset until it is written again.

Counterexamples and the rules they led to
-----------------------------------------

Each counterexample below came from a model run with one rule missing or taken as the specification first stated
it. The fix is in the default model, which passes. The variants stay in ``models/run.sh --broken``.

Each counterexample also has a request sequence in ``tests/cases/`` for a directed testbench run. A case file lists
one request per line: the core cycle at which it should reach the write-combine buffer, the opcode, the host
address and the data. Values that start with ``0x`` are hexadecimal and all others decimal. The first lines configure tile 0 with the model's leaf 0 as tile leaf 0 at
tile address segment 0 under mid router A, and the model's leaf 1 as tile leaf 4 at segment 1 under mid router B,
each with a credit maximum of 1. A ``CORE_RESET`` or ``HOST_RESET`` line gives the length of the reset in cycles of
its clock. The comment at the top of each file states the expected outcome and how the testbench leaf must answer.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Variant and case file
     - Counterexample
     - Rule
   * - ``broken_credit_write``, ``model_credit_write_with_waiting_request.txt``
     - A WRITE waits in leaf 0's output register when a write of 0 to ``LEAF_CREDIT_0`` reaches the mid router.
       The counter drops from 1 to 0 and the WRITE never leaves (deadlock, found at 3 requests). With a READ
       holding the only credit, the counter drops to -1 and the READ's credit pulse brings it back only to 0. The
       case file uses that form, since it keeps the WRITE waiting long enough in the RTL.
     - A request waits for its credit at the head of the mid router's input buffer and enters the leaf output
       register only with a credit, so a ``LEAF_CREDIT_l`` write queued behind it cannot change the count that it
       waits on. The model's output register plays the part of that head entry.
   * - ``broken_hub_leaves_reset_early``, ``model_core_reset_with_credit_in_flight.txt``
     - A READ leaves the root FIFO and its request credit pulse is on the way when a short core reset hits. The hub
       is out of reset before the tile's delayed reset arrives, takes the stale pulse as the tile's first credit,
       and sends the response credits to a tile that already holds its own, which overflows its counter.
     - ``core_rst_n`` is held low for at least 16 core cycles, longer than the hub reset register, the tile's
       reset stages and the registers on the tile's credit and response outputs together. The hub ignores
       ``hub_req_credit`` and tile responses while it is in reset.
   * - ``broken_leaves_leave_reset_early``, ``model_leaf_reset_ends_early.txt``
     - A READ waits in the mid router when a short core reset hits. The leaves are out of reset before the tile has
       entered it, the tile sends the old READ to the fresh leaf and then resets, and the leaf's answer arrives at
       a tile with no reserved entry for it.
     - The same minimum length of ``core_rst_n``, so that the leaves are still in reset when the last tile stage
       enters it.
   * - ``broken_core_takes_after_host_reset``, ``model_host_reset_with_queued_read.txt``
     - A CFG_READ is still in the request FIFO at a host reset. The core side sees the reset, marks the reads it has
       taken, then takes the CFG_READ, and its answer reaches the host after the reset.
     - From the cycle in which the core side sees a host reset it takes no further request from the request FIFO.
       The requests left in it are cleared with it, and the responses of every read taken before are discarded.
   * - ``broken_read_eviction_not_compared``, ``model_read_after_evicting_read.txt``
     - A READ of a held group evicts it. A second lookup of that index within two cycles (found as an idle
       eviction, and as a second READ of the group when idle evictions are left out) still sees the valid bit,
       evicts the entry again and sends the held write twice.
     - Every operation between its lookup and its update counts as a pending tag write for the index compare: a
       WRITE, a READ that evicts, and every eviction.
   * - ``broken_idle_eviction_not_compared``, ``model_idle_eviction_in_flight.txt``
     - An idle eviction that does not take part in the index compare picks an entry whose eviction is still in the
       pipeline and sends its write twice. The same hole lets it race a WRITE to the entry.
     - An idle eviction is a lookup. It reads the tag and data in a cycle with no request lookup, compares its
       index like any lookup, and clears the valid bits two cycles later.
   * - ``broken_no_index_compare``, ``model_write_then_read_same_register.txt``
     - With the index compare removed, a READ one cycle after a WRITE to the same register misses, passes the held
       write and returns the old value.
     - The index compare of the specification, which the model keeps.
   * - ``broken_hub_credit_reset_to_depth``, ``model_hub_credit_after_reset.txt``
     - With the hub's request credit counter reset to the FIFO depth instead of zero, the tile's first pulse after
       reset takes it above the depth.
     - The specification's reset value of zero, which the model keeps.
