.. ============================================================================
.. interface.rst   Ports, registers and behaviour seen at the ports
.. ============================================================================

=====================================
Chixoy-DPR interface specification
=====================================

1. Scope
========

Chixoy-DPR is the egress deparser of one quarter of a data-center switch. The
subsystem ``chixoy_dpr`` holds four copies of the pipe partition ``dpr_pipe``
around a spine. Each partition takes packet header vectors (PHVs) from the
match-action pipeline, follows the tenant's emit graph, and sends the selected
header bytes out as 64-byte bursts. This document specifies what is seen at the
ports of both levels and at the configuration registers, to the depth needed to
verify the design from it.

All ports of ``dpr_pipe`` are synchronous to ``clk``. At ``chixoy_dpr`` the
PHV links, burst links, ``rst_n`` and the scan ports belong to ``clk`` and the
AXI4-Lite slave to ``axi_clk``.

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed in the following table.

=============  ============  ===========  =============================================
Clock          Port          Period       Notes
=============  ============  ===========  =============================================
``core_clk``   ``clk``       0.709 ns     All pipe logic and the spine stations
``axi_clk``    ``axi_clk``   1.418 ns     ``clk`` divided by two by the chip's clock
                                          controller; each rising edge coincides with
                                          a rising edge of ``clk``, within the pin
                                          skew of the integration notes, section 2
``scan_clk``   ``clk``,      10.0 ns      Shift mode only
               ``axi_clk``
=============  ============  ===========  =============================================

Transfers between ``core_clk`` and ``axi_clk`` are synchronous and timed at
0.709 ns. No synchronizer sits between the two domains.

2.2 Resets
----------

The resets are listed in the following table. A reset shorter than its
minimum length has an unspecified effect. The resets act in functional
operation, with ``scan_en`` and ``test_mode`` at 0: the scan flops have no
reset of their own and take their reset value through their data input, so
while ``scan_en`` is 1 they shift instead. A reset counts toward its minimum
length only in cycles in which ``scan_en`` and ``test_mode`` are 0.

==================  =========  ===================  ================  ============================
Reset               Level      Kind                 Minimum length    Clears
==================  =========  ===================  ================  ============================
``rst_n`` (top)     low        asynchronous input   4 ``clk`` cycles  Spine stations, core side of
                                                                      the AXI slave, all partitions
``axi_aresetn``     low        asynchronous input   4 ``axi_clk``     AXI side of the slave
                                                    cycles
``rst_n`` (pipe)    low        synchronous to clk   2 ``clk`` cycles  The whole partition
==================  =========  ===================  ================  ============================

The core reset's minimum of four cycles lets it close the AXI slave's ready
registers before it ends: two cycles of synchronizer, and up to two for the
ready registers to sample the synchronized reset on their half-rate edges
(section 4.3). A shorter reset can let an access offered in the first cycle
after the release be taken and end with SLVERR. The AXI reset's minimum of
four cycles clears the slave's control registers, and ``bvalid`` and
``rvalid`` are low after the fourth ``axi_clk`` edge that samples
``axi_aresetn`` low. They are therefore low before any reset of the minimum
length ends.

Each asynchronous reset passes through a two-stage synchronizer in its own
domain. The core reset is then distributed through registers to the stations
and to each partition, so the partition's ``rst_n`` is already synchronous. The
contents of the container store and of the graph memories are not cleared by
any reset. The tenant registers, the counters and ``ERR_INJECT`` are cleared by the core
reset.

While a partition's reset is asserted, ``phv_ready``, ``bo_valid`` and
``bo_last`` are low (all three are gated with ``rst_n``), ``bo_up`` and ``cfg_rsp_valid`` are low
from the first edge that samples ``rst_n`` low, and ``phv_valid``, ``bo_credit`` and
``cfg_req_valid`` are ignored. A PHV whose beat 0 was accepted before the reset
is lost. A configuration request in flight at the reset gets no response from
the partition.

3. Partition ``dpr_pipe``
=========================

3.1 Parameter
-------------

``LANES`` is the number of byte-packing lanes. It lies between 16 and 36 and
sets the bytes moved per row read. The value built is 32.

3.2 Ports
---------

The ports of ``dpr_pipe`` are listed in the following table.

=====================  =====  =====  =================================================
Port                   Dir    Width  Function
=====================  =====  =====  =================================================
``clk``                in     1      Core clock
``rst_n``              in     1      Synchronous reset, active low
``test_mode``          in     1      Not used: the partition has no clock gate
``scan_en``            in     1      Scan shift enable
``scan_in``            in     4      Scan chain inputs
``scan_out``           out    4      Scan chain outputs (0 in the RTL)
``phv_valid``          in     1      PHV beat valid
``phv_ready``          out    1      PHV beat ready
``phv_last``           in     1      0 for beat 0, 1 for beat 1
``phv_data``           in     512    16 containers of the beat
``phv_hv``             in     32     Header-validity bits, sampled with beat 1
``phv_tenant``         in     6      Tenant ID, sampled with beat 1
``phv_tag``            in     16     Tag, sampled with beat 1
``bo_valid``           out    1      Burst valid, one cycle per burst
``bo_last``            out    1      Last burst of the stream
``bo_bytes``           out    7      Valid bytes in the burst, 0 to 64
``bo_tag``             out    16     Tag of the PHV
``bo_data``            out    512    Burst bytes, stream byte 0 in bits 511:504
``bo_up``              out    1      Burst link up
``bo_credit``          in     1      One burst buffer returned per cycle high
``cfg_req_valid``      in     1      Configuration request, one cycle
``cfg_req_write``      in     1      1 for a write
``cfg_req_addr``       in     11     Word address
``cfg_req_wdata``      in     32     Write data
``cfg_rsp_valid``      out    1      Configuration response, one cycle
``cfg_rsp_rdata``      out    32     Read data, 0 on a write or an error
``cfg_rsp_err``        out    1      Request refused
=====================  =====  =====  =================================================

3.3 PHV link
------------

A beat is transferred at a rising edge of ``clk`` where ``phv_valid`` and
``phv_ready`` are both high. A PHV is two beats: beat 0 (``phv_last`` = 0)
carries containers 0 to 15 and beat 1 (``phv_last`` = 1) containers 16 to 31.
Container ``j`` of a beat lies in ``phv_data[511-32*j -: 32]``, and byte 0 of a
container is its most significant byte. Byte ``y`` of container ``c`` is byte
``4*c+y`` of the PHV's 128-byte row. The sideband (``phv_hv``, ``phv_tenant``,
``phv_tag``) is taken from beat 1. Bit ``h`` of ``phv_hv`` is the validity bit
of header ``h``.

``phv_ready`` comes from a register, gated with ``rst_n``, and never depends
on ``phv_valid`` in the same cycle. It is high while the store can take the
next beat: a beat 0 needs one free slot of the 64, and a beat 1 always finds
the slot that its beat 0 opened. After the edge at which ``rst_n`` is first
sampled high, ``phv_ready`` is high. After every later edge it is high when a
beat 0 is open, or when fewer than 64 PHVs are held, counting the beat-1
transfers and slot releases up to that edge. The upstream may hold ``phv_valid`` low between or within PHVs.

The partition keeps its own beat phase, cleared by reset. A beat 1 with no
accepted beat 0 before it is discarded and counted in ``BEAT_DISCARD``. A
second beat 0 replaces the first, which is discarded and counted the same way.
A PHV is accepted, and counted in ``PHV_IN``, at the transfer of its beat 1.

3.4 Emit graphs and the walk
----------------------------

Each tenant ``t`` (0 to 63) owns 16 graph nodes. A node holds 27 bits, listed
in the following table.

=========  ==============  ======================================================
Bits       Field           Meaning
=========  ==============  ======================================================
4:0        ``hv_sel``      Header-validity bit tested at this node
9:5        ``first``       First container of the span
14:10      ``last``        Last container of the span
16:15      ``tail``        Bytes taken from container ``last``, minus one
20:17      ``next_valid``  Successor when the tested bit is 1
24:21      ``next_skip``   Successor when the tested bit is 0
26:25      reserved        Stored and read back, not used
=========  ==============  ======================================================

The tenant register gives ``enable`` and ``groups``, the number of four-node
groups in use (1 to 4), so nodes 0 to ``4*groups-1`` exist.

For each accepted PHV the walker visits nodes as follows. It starts at node 0.
At node ``n``, if ``phv_hv[hv_sel]`` is 1 the node emits its span and the walk
moves to ``next_valid``, otherwise it emits nothing and moves to
``next_skip``. The walk ends when the successor is not greater than ``n``, or
is not below ``4*groups``. Nodes are therefore visited in increasing order, at
most 16 of them.

A node's span is the PHV row bytes ``4*first`` to ``4*last + tail``, so its
length is ``4*(last-first) + tail + 1`` bytes. A node with ``last`` below
``first`` emits no byte. The spans of the emitting nodes, in walk order, form
the stream of ``T`` bytes.

A PHV is dropped, with no burst, when its tenant is disabled at the start of
its walk (counted in ``DROP_DISABLED``), or when its walk visits a node with an
uncorrectable error (counted in ``DROP_ECC``). A PHV whose stream has no byte
sends one burst with ``bo_bytes`` = 0 and ``bo_last`` = 1.

3.5 Burst link
--------------

Burst ``m`` of a stream (from 0) carries stream bytes ``64*m`` to
``64*m+63``, byte ``64*m+i`` in ``bo_data[511-8*i -: 8]``. ``bo_bytes`` is 64
for every burst but the last, which carries the remaining 1 to 64 bytes and has
``bo_last`` = 1. Bytes past ``bo_bytes`` are unspecified. ``bo_tag`` is the
PHV's tag on every burst. Streams leave in PHV arrival order and the bursts of
two streams never interleave. ``bo_valid`` is high for exactly one cycle per
burst and may be high in consecutive cycles. From the first reset on,
``bo_last`` is 0 in every cycle in which ``bo_valid`` is 0, including the
cycles of every later reset.

Each burst spends one credit. The credit counter is 0 after reset, adds one for
each cycle with ``bo_credit`` high, and holds at most 31. A credit that would
take it past 31 is dropped and counted in ``CREDIT_OVERFLOW``. The walker starts
a row read only when it holds a credit for every burst that the read completes,
so a burst is never sent without a credit. A read that completes two bursts
starts only with two credits held, so where ``LANES`` does not divide 64 the
receiver must grant at least two buffers.

``bo_up`` is registered and is high from the second rising edge after
``rst_n`` goes high until ``rst_n`` goes low again. While it is low the
partition sends no burst and ignores ``bo_credit``. When ``bo_up`` falls, the
receiver drops a stream that has no ``bo_last`` and takes every credit that it
granted before as void. The bursts of the dropped stream leave their buffers,
which are empty from the fall. From the rise of ``bo_up``, it grants each buffer
exactly once for each use, and only when the buffer is empty: buffers that are
empty at the rise are granted then, and buffers that still hold bursts of
complete streams from before the reset are granted as those bursts leave them.
A receiver that granted all its buffers at the rise while some still held
bursts would be sent more bursts than it has buffers.

3.6 Configuration port
----------------------

The spine sends at most one request at a time and waits for its response. A
request is a one-cycle pulse on ``cfg_req_valid`` with ``cfg_req_write``,
``cfg_req_addr`` and ``cfg_req_wdata``. The response is a one-cycle pulse on
``cfg_rsp_valid`` at most 16 cycles later. ``cfg_req_wdata`` is ignored on
a read. A request arriving while a response
is still owed is a protocol error with an unspecified outcome.

Node accesses need a cycle of the graph memories. They take the first cycle in
which the walker does not fetch, and after four cycles of waiting they take the
next cycle anyway, which costs the walker that cycle.

3.7 Registers
-------------

The word addresses of the partition are listed in the following table. Every
register is 32 bits. A read of an unlisted address, or a write to one or to
``CREDIT_LEVEL``, answers with ``cfg_rsp_err`` = 1 and changes nothing.

===============  ===================  ======  ===========================================
Address          Name                 Access  Content
===============  ===================  ======  ===========================================
0x000 to 0x3FF   ``NODE``             RW      Node ``addr[3:0]`` of tenant ``addr[9:4]``
0x400 to 0x43F   ``TENANT``           RW      Tenant ``addr[5:0]``: bit 0 ``enable``,
                                              bits 5:4 ``groups`` minus one
0x440            ``PHV_IN``           RW      PHVs accepted
0x441            ``BURST_OUT``        RW      Bursts sent
0x442            ``DROP_DISABLED``    RW      PHVs dropped, tenant disabled
0x443            ``DROP_ECC``         RW      PHVs dropped, uncorrectable node
0x444            ``ECC_CORRECTED``    RW      Nodes fetched by the walker with a
                                              corrected error
0x445            ``CREDIT_OVERFLOW``  RW      Credits returned past 31
0x446            ``BEAT_DISCARD``     RW      Beats discarded by the beat phase
0x447            ``CREDIT_LEVEL``     RO      Credits held, bits 4:0
0x448            ``ERR_INJECT``       RW      Code bits to flip at the next node write
===============  ===================  ======  ===========================================

A node write stores bits 26:0 of the write data under the check bits that the
partition computes; bits 31:27 are ignored. A node read returns the corrected
node in bits 26:0, 1 in bit 30 when a single-bit error was corrected and 1 in
bit 31 when an uncorrectable error was found (bits 26:0 are then the stored
data bits), and 0 in bits 29:27.

``ECC_CORRECTED`` counts every node of every group that the walker fetches
(four nodes a group, on each fetch) that had a single-bit error; configuration
reads are not counted. The graph memories are not cleared by any reset, and a
node's content is unspecified until it is written, so a fetch of a group that
holds an unwritten node adds an unspecified amount to ``ECC_CORRECTED`` and a
walk that reaches one has an unspecified outcome. Software writes every node
of every group before it enables a tenant. The counters are 32 bits and wrap. A write of any value clears a counter. A
counter event in the same cycle as the clearing write is lost.

``TENANT`` reads back bits 0 and 5:4 and 0 elsewhere; the other bits of a write
are ignored. All tenants are disabled with ``groups`` = 1 after reset.

``ERR_INJECT`` holds two code-bit positions: bits 5:0 position A with enable in
bit 7, bits 13:8 position B with enable in bit 15. A position is a code-bit index ``k`` (0 to 33, section 3.8); positions 34 to
63 flip nothing, and two enabled equal positions cancel. The next node write
flips each enabled position of the stored code word and then clears the
register. The other bits read 0.

3.8 Node code
-------------

A node is stored as a 34-bit extended Hamming code word. Code bit ``k`` (0 to
32) is Hamming position ``k+1``. The check bits sit at positions 1, 2, 4, 8, 16
and 32, and data bits 0 to 26 fill the other positions from 3 to 33 in order.
The check bit at position ``2^j`` is the exclusive OR of the data positions
whose index has bit ``j`` set. Code bit 33 makes the parity of all 34 bits
even. Any single flipped code bit is corrected and any two are reported as
uncorrectable.

3.9 Ordering, timing and rate
-----------------------------

Requests that can meet on one resource have the outcomes listed in the
following table.

==============================================  =====================================
Case                                            Outcome
==============================================  =====================================
Node or ``TENANT`` write to the tenant whose    The walker's copy of that graph is
graph the walker holds or is fetching           invalidated; PHVs whose beat 1 is
                                                accepted at a later edge than the one
                                                that ends the response cycle use the
                                                new values, earlier ones the old or
                                                the new
``TENANT`` write that changes ``enable``        PHVs of that tenant whose beat 1 is
                                                accepted at a later edge than the one
                                                that ends the response cycle see the
                                                new ``enable``; earlier ones may be
                                                dropped or sent
Counter read in the same cycle as a counter     The order is free: the read returns
event, or ``CREDIT_LEVEL`` read with a credit   the value before or after the event
or a burst
Counter event and clearing write, same cycle    The write wins
Credit return with the counter at 31            A credit sampled at edge n meets the
                                                row read whose banks capture it at
                                                edge n+3. That read's bursts are
                                                subtracted first, and the return is
                                                dropped and counted only if the level
                                                less those bursts is 31
==============================================  =====================================

The walker holds the graph of the last tenant whose fetch started. A PHV of
a disabled tenant fetches nothing and leaves the held graph as it was. A PHV
dropped for an uncorrectable node leaves its own graph held, marked, so later
PHVs of that tenant that visit the node are dropped too until the node is
written.

The rate is one PHV every two cycles, sustained, when each stream has at most
``2*LANES`` bytes and each tenant either has ``groups`` at most 2 or follows a
PHV of the same tenant. A PHV of another tenant with ``groups`` of 3 or 4
needs ``groups`` graph-memory cycles, so alternating 16-node tenants run at one
PHV every four cycles. This is a conflict between the requirements' emit-graph
memories and their rate, and it is recorded, not met.

A container row read reaches the staging register six cycles after it is
issued, for every bank. The port latency, from the edge that accepts beat 1 to
the edge that first shows the PHV's burst on ``bo_valid``, is fixed for an idle
pipe with credits available and a stream whose first burst one row read
completes, and is listed in the following table.

===============================================  ===========================
Case                                             Port latency (cycles)
===============================================  ===========================
Tenant graph held by the walker                  ``ISSUE_HELD`` + 6 + 1
Tenant graph fetched, ``groups`` = g             ``ISSUE_HELD`` + g + 6 + 1
===============================================  ===========================

A PHV is dispatched when the walker samples its tenant register and checks
for the held graph. ``ISSUE_HELD`` is the number of cycles from the edge that
accepts beat 1 to the edge at which the banks capture the PHV's first row
read, with the graph held. It is 20 cycles, so the port latency of a PHV whose
graph is held is 27 cycles. A stream of ``T`` bytes whose first burst needs
``r`` row reads, ``r`` = ceil(min(``T``, 64) / ``LANES``) and at least 1, adds
``r`` - 1 cycles, since the walker makes one row read per cycle.

4. Subsystem ``chixoy_dpr``
===========================

4.1 Ports
---------

Pipe ``p`` (0 to 3) has the partition's PHV and burst ports under the names
``phv<p>_*`` and ``bo<p>_*``, with the same meaning. The other ports are listed
in the following table.

====================  =====  =====  ============================================
Port                  Dir    Width  Function
====================  =====  =====  ============================================
``clk``               in     1      Core clock
``axi_clk``           in     1      AXI clock, ``clk`` divided by two
``rst_n``             in     1      Core reset, asynchronous, active low
``axi_aresetn``       in     1      AXI reset, asynchronous, active low
``test_mode``         in     1      Holds clock gates open for scan
``scan_en``           in     1      Scan shift enable
``scan_in``           in     16     Chain ``4*p+c`` enters chain ``c`` of pipe ``p``
``scan_out``          out    16     Chain outputs (0 in the RTL)
``s_axi_aw*``         --     --     Write address: ``awvalid``, ``awready``,
                                    ``awaddr[15:0]``, ``awprot[2:0]``
``s_axi_w*``          --     --     Write data: ``wvalid``, ``wready``,
                                    ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``          --     --     Write response: ``bvalid``, ``bready``,
                                    ``bresp[1:0]``
``s_axi_ar*``         --     --     Read address: ``arvalid``, ``arready``,
                                    ``araddr[15:0]``, ``arprot[2:0]``
``s_axi_r*``          --     --     Read data: ``rvalid``, ``rready``,
                                    ``rdata[31:0]``, ``rresp[1:0]``
====================  =====  =====  ============================================

4.2 PHV and burst links through the spine
-----------------------------------------

Each link passes two spine stations, the same on every pipe. The PHV stations
are skid buffers: ``phv<p>_ready`` and every north input are registered at the
pins, no ready path is combinational across the spine, and no beat is lost or
repeated. A beat taken at the pins at edge n is offered to the partition in
the cycle after edge n+1 and taken by it at edge n+2 at the earliest; a beat
stream at one beat per cycle passes at full rate. Bursts, ``bo<p>_up`` and
credits pass through plain registers. The latencies are listed in the
following table.

====================================================  ======
Path                                                  Cycles
====================================================  ======
PHV beat, pin to partition                            2
Burst and ``bo_up``, partition to pin                 2
Credit, pin to partition                              2
Credit loop added by the spine                        4
Credit loop, burst leaving the partition to its       6
credit counted, receiver answering in the cycle
the burst is at the pins
====================================================  ======

At one burst every two cycles, the loop from the walker's issue decision to
the return of the burst's credit into its counter is 13 cycles at the
partition's ports, for a receiver that answers in the cycle after the burst,
and 17 at the subsystem's pins. The walker decides to issue two edges before
the banks capture the read (edge E0 of the plan, section 2.4), and a credit
sampled at edge n enters the counter at edge n+1. Full rate therefore needs at
least 7 credits at the partition and 9 at the pins. With one credit and a
receiver that answers in the cycle after each burst, the bursts are 13 cycles
apart at the partition's ports and 17 at the pins in simulation of the RTL.

A credit counts only in a cycle in which ``bo<p>_up`` is high at the pins.
While ``bo<p>_up`` is low, ``bo<p>_credit`` is ignored and ``bo<p>_valid`` is
low. The receiver rule of section 3.5 holds at the pins of each pipe, with
``bo<p>_up`` and ``bo<p>_credit`` in place of ``bo_up`` and ``bo_credit``.
Credits still in the spine when ``bo<p>_up`` falls are void with the others.

4.3 Resets of the subsystem
---------------------------

The core reset passes its synchronizer and a registered distribution. Edge 1
in the following table is the first rising edge of ``clk`` at which the
synchronizer samples the new level of ``rst_n``; each entry is the edge after
which the item has the stated value.

==================================================  ===========  ===========
Item                                                Assertion    Release
==================================================  ===========  ===========
Synchronized core reset                             2            2
Partitions' ``rst_n``                               4            4
North and south pin stations                        4            6
Inner stations                                      5            5
``phv<p>_ready`` low, or high again                 4            7
``bo<p>_up`` low, or high again                     4            8
AXI side sees the core reset, or its release        4            8
AXI readies low, or high again                      3 or 4       9 or 10
==================================================  ===========  ===========

The readies change at the first ``axi_clk`` edge after the synchronized
reset falls (edge 2) or after the AXI side sees the release (edge 8), so
their entries depend on the phase of ``axi_clk``. The first value holds where
``axi_clk`` rises at edge 1. The last address or data is accepted at edge 3
or 4, and a transfer still outstanding after edge 4 is answered with SLVERR
at edge 5 or 6.

The pin stations take their assertion from the same register as the
partitions, so the pins stop accepting in the cycle in which the partitions
enter reset.

4.4 AXI4-Lite slave
-------------------

The slave serves one transfer at a time. When a read and a write are both
waiting, the write is served first. Address bits 1:0, ``awprot`` and ``arprot`` are ignored. The address
map is given in the following table.

===================  ===================================================
Address bits         Target
===================  ===================================================
``15`` = 0           Pipe ``addr[14:13]``, word ``addr[12:2]`` of its map
``15`` = 1, write    All four pipes, word ``addr[12:2]`` (broadcast)
``15`` = 1, read     Error
===================  ===================================================

The responses are given in the following table.

===================================================  ==========================
Case                                                 Response
===================================================  ==========================
Partition answers without error                      OKAY, read data
Partition answers ``cfg_rsp_err``                    SLVERR
Broadcast write, any pipe answers ``cfg_rsp_err``    SLVERR
Write with ``wstrb`` not ``4'b1111``                 SLVERR, nothing written
Read with address bit 15 set                         SLVERR
Transfer outstanding when the core reset reaches     SLVERR
the slave (section 4.3)
===================================================  ==========================

The slave accepts an address or write data only while ``axi_aresetn`` and
``rst_n`` have both been released through their synchronizers and every
partition is out of reset. A transfer that is outstanding when ``axi_aresetn``
asserts is abandoned, and a partition response to it is dropped, so the first
transfer after the reset gets its own response.

Each channel holds at most one item: ``awready``, ``wready`` and ``arready``
are each low while that channel holds an address or write data not yet
served. A write is waiting once both its address and its data have been
accepted.
When a waiting write and an accepted read are both present at the start of a
transfer, the write is served first, and a read that is accepted before both
the address and the data of a write have been accepted is served first.
Address, data and read address are accepted independently, each while its
ready is high, and no ready is high while a transfer is served. A transfer is
served from its start until its response is taken.

Write strobes other than ``4'b1111`` and reads with address bit 15 set end
with SLVERR without reaching a partition. ``rdata`` is 0 on SLVERR. PHVs
whose beat 1 is taken at the pins after ``bvalid`` of a node or ``TENANT``
write is first high see the written values (section 3.9).

The slave raises its readies only while the core side reports itself live:
``rst_n`` released through its synchronizer and distribution, and every
partition and station out of reset. The readies close at the first
``axi_clk`` edge after the synchronized core reset falls, so no address or
data is accepted from edge 5 of the assertion (section 4.3) until the
release. A transfer accepted before the core reset reaches the slave, or
outstanding when it does, ends with SLVERR, as does a write whose address or
data is accepted before the core reset reaches the slave and the other half
after the release, and nothing of either reaches a partition after the reset.
This holds too for a transfer that waits in its channel through the reset
behind another one. A node write that ends so
may or may not have been written, since the graph memories keep their
contents through reset. A transfer outstanding when
``axi_aresetn`` asserts is abandoned; a partition access already sent
completes in the core domain without a response, and the next transfer waits
for it and gets its own response.
