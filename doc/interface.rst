Albatross-RAN interface
=======================

This page gives what you see at the ports and in the configuration registers of ``ran_tile`` and ``ran_top``.
Packet formats, opcodes, status codes, address maps and registers are defined in *Albatross-RAN specification*,
sections Packets, Address maps and Configuration registers.

Ports of ran_top
----------------

.. table::

   ===================== ====== ========= ============ =====================================================
   Port                  Dir    Width     Clock        Use
   ===================== ====== ========= ============ =====================================================
   ``core_clk``          in     1                      core clock, 1.0 GHz
   ``host_clk``          in     1                      host clock, 800 MHz, asynchronous to ``core_clk``
   ``core_rst_n``        in     1         async        core domain reset, active low
   ``host_rst_n``        in     1         async        host domain reset, active low
   ``host_req_valid``    in     1         host_clk     request valid
   ``host_req_ready``    out    1         host_clk     request ready
   ``host_req_data``     in     128       host_clk     host request
   ``host_rsp_valid``    out    1         host_clk     response valid
   ``host_rsp_ready``    in     1         host_clk     response ready
   ``host_rsp_data``     out    64        host_clk     read data
   ``host_rsp_status``   out    2         host_clk     response status
   ``leaf_req_valid``    out    64        core_clk     one per leaf
   ``leaf_req_data``     out    64 x 118  core_clk     tile request, leaf *i* in bits [118 *i* +: 118]
   ``leaf_req_credit``   in     64        core_clk     one pulse per freed leaf buffer
   ``leaf_rsp_valid``    in     64        core_clk     one per leaf
   ``leaf_rsp_data``     in     64 x 76   core_clk     tile response, leaf *i* in bits [76 *i* +: 76]
   ``scan_en``           in     1                      scan shift enable
   ``scan_in``           in     13                     scan chain inputs
   ``scan_out``          out    13                     scan chain outputs
   ===================== ====== ========= ============ =====================================================

Top leaf 8 *t* + *l* is leaf *l* of tile *t*.

Ports of ran_tile
-----------------

.. table::

   ===================== ====== ========= =====================================================
   Port                  Dir    Width     Use
   ===================== ====== ========= =====================================================
   ``core_clk``          in     1         clock
   ``core_rst_n``        in     1         synchronous reset, active low, from a hub register
   ``hub_req_valid``     in     1         request from the hub
   ``hub_req_data``      in     118       tile request
   ``hub_req_credit``    out    1         one pulse per freed input FIFO entry
   ``hub_rsp_valid``     out    1         response to the hub
   ``hub_rsp_data``      out    76        tile response
   ``hub_rsp_credit``    in     1         one pulse per freed hub response FIFO entry
   ``leaf_req_valid``    out    8         as at the top, for the tile's 8 leaves
   ``leaf_req_data``     out    8 x 118
   ``leaf_req_credit``   in     8
   ``leaf_rsp_valid``    in     8
   ``leaf_rsp_data``     in     8 x 76
   ``scan_en``           in     1         scan shift enable
   ``scan_in``           in     8         scan chain inputs
   ``scan_out``          out    8         scan chain outputs
   ===================== ====== ========= =====================================================

Transfers
---------

The host ports use valid and ready. A transfer happens at a rising edge of ``host_clk`` at which both are high.
A request or response that is offered stays offered, unchanged, until it is taken, unless a reset withdraws it
(see Reset at the ports).

The tile and leaf ports use valid and credits. A transfer happens at every rising edge of ``core_clk`` at which
valid is high, and the receiver must take it. A sender sends only with a credit, and each credit pulse is high for
one cycle and returns one credit. A leaf takes a request at the edge after it is presented, answers its requests in
order, and sends a response only for a READ or CFG_READ that it has taken. Responses have no credits, since each
was given a reserved entry before its read was sent.

Between transfers the data of every output port holds the value of its last transfer. Before the first transfer
after reset it is undefined.

Reset at the ports
------------------

.. table::

   ============================ ================================================================================
   Event                        What the ports show
   ============================ ================================================================================
   either reset of ran_top      at a host reset ``host_req_ready`` and ``host_rsp_valid`` are low from the
                                assertion of ``host_rst_n``, and a ``host_clk`` edge 1 ns or more after the
                                assertion takes no request and hands over no response. At a core reset alone
                                ``host_req_ready`` is low from the host side's stop. Ready stays low until both
                                domains are out of reset and both FIFOs are empty. The first request offered
                                when ready rises is taken at that edge.
   core reset alone             every read that the host port still counts as outstanding is answered in order
                                with RESET_ERROR and zero data, before any later response. A response already
                                offered by the host side stays offered until it is taken. Leaves see no request
                                until the network is configured again.
   host reset alone             a response offered when ``host_rst_n`` is asserted is withdrawn. Responses of
                                reads taken before the reset never appear. Posted writes that the core side had
                                taken still reach their leaves.
   reset of ran_tile            no leaf or hub request, response or credit is sent, and none is taken, until all
                                of the tile is out of reset. If R1 is the first edge that samples ``core_rst_n``
                                high, ``hub_req_credit`` pulses in the 8 consecutive cycles after edge R4.
                                Inputs are taken from edge R4 on.
   ============================ ================================================================================

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. "Host order" is the order
in which the host port took the requests.

.. table::

   ================================================ ==============================================================
   Case                                             Outcome
   ================================================ ==============================================================
   two writes to one register, both held            the leaf gets the later value only
   writes to both registers of one group            the leaf gets both, the even register first, whatever their
                                                    host order
   write at a held index of another group           the held entry reaches its leaf before the new write
   read of a register with a held write to its      the held writes of the group reach the leaf first, and the
   group                                            read returns the last written value
   read of a register with a held write to          free. The read may reach its leaf before the held write
   another group
   read and write of one register, not combined     in host order at the leaf
   write then read of one register within 1 or 2    as if far apart. The read returns the written value
   cycles in the lookup pipeline
   broadcast after held unicast writes              held writes reach their leaves first, so the broadcast value
                                                    wins at every present leaf
   broadcast then unicast write to one register     the unicast value wins
   configuration write after a held write           the held write is issued first, by the old map
   read or write behind a map change                routed by the new map. Those ahead of it use the old map
   credit rewrite with requests at the leaf         requests already at the leaf stay counted. The leaf never
                                                    gets more requests than its new maximum
   broadcast while a present leaf has no credit     the broadcast waits for the credit. Absent leaves get no copy
   write to a leaf whose maximum is zero            dropped and counted in the mid router. It never waits
   read of a leaf whose maximum is zero             answered with DECODE_ERROR, in order
   address in two ranges of one level               the lowest-numbered range wins
   BIST start with held writes and reads            held writes are issued and the responses of earlier reads
                                                    leave the reorder buffer, then BIST runs. Requests other than
                                                    hub CFG_READ wait until it ends
   responses of different tiles or mid routers      leave the host port in host order
   drop counter read behind a dropped write         counts it, unless the write is still held in the
                                                    write-combine buffer, which a tile CFG_READ passes
   first request after either reset                 taken at the first edge at which ready is high
   posted writes to different groups                free. Their order at their leaves may differ from host order
   ================================================ ==============================================================
