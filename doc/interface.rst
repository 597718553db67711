.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of Ifakara-QPC
.. ===========================================================================

==============================
Ifakara-QPC interface
==============================

1 Overview
==========

Ifakara-QPC caches queue-pair contexts for the transmit engine (requester)
and the receive engine (responder) of the NIC. Each engine sends one request
per cycle on its own valid/ready port and gets read data back in request
order. Misses are filled from the context fetch unit (CFU) over a credit
link. An APB3 port on its own clock holds identity, configuration, status
and event counters.

Every signal named in this document is active high unless its name ends in
``_n``. All ports of the core are sampled and launched on the rising edge of
``clk``. APB ports use the rising edge of ``pclk``.

1.1 Sizes
---------

The sizes that the ports and the rules below depend on are listed in this
table.

========================  =========  ==================================================
Item                      Value      Note
========================  =========  ==================================================
Core clock period         0.840 ns   1.19 GHz
APB clock period          10 ns      asynchronous to ``clk``
Context line              256 bit    32 byte lanes, 8 fields of 4 bytes
Queue-pair number         24 bit
Slices                    8          128 lines per bank, 2 banks
Read reorder buffer       8          entries per engine, sequence tag 3 bits
Request queue             4          requests per engine, in the top
Slice input queue         4          entries per engine, one credit each
Slice output queue        3          entries per engine
Write buffer              2          entries per bank (``WRITE_BUFFER_DEPTH``, 2 to 8)
Miss registers (MSHR)     1          per engine per slice
Fill request credits      8          CFU request buffer, held by the top
Fill response credits     4          top response buffer, held by the CFU
Uncontended hit latency   7          cycles, request port to response port
========================  =========  ==================================================

2 Top-level ports (``qpc_top``)
===============================

2.1 Clocks, resets and test
---------------------------

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``clk``        in   1      core clock
``rst_n``      in   1      core reset, asynchronous assertion
``pclk``       in   1      APB clock
``presetn``    in   1      APB reset, asynchronous assertion
``scan_en``    in   1      scan shift enable, 0 in functional mode
``scan_in``    in   9      chains 0 to 7 (``clk``), chain 8 (``pclk``)
``scan_out``   out  9      chain outputs
=============  ===  =====  ==================================================

2.2 Engine request and response ports
-------------------------------------

The transmit port uses the prefix ``tx_``, the receive port ``rx_``. Both
ports are identical.

===================  ===  =====  ============================================
Port                 Dir  Width  Description
===================  ===  =====  ============================================
``tx_req_valid``     in   1      request valid
``tx_req_ready``     out  1      request accepted when valid and ready
``tx_req_qpn``       in   24     queue-pair number
``tx_req_write``     in   1      1 write, 0 read
``tx_req_data``      in   256    write data, byte lane k in bits 8k+7:8k
``tx_req_mask``      in   32     write byte-lane enables, ignored for reads
``tx_rsp_valid``     out  1      one read response in this cycle
``tx_rsp_data``      out  256    read data
===================  ===  =====  ============================================

A request is accepted in a cycle in which ``tx_req_valid`` and
``tx_req_ready`` are both 1 at the rising edge. ``tx_req_ready`` is a
function of registered state only, never of ``tx_req_valid`` or of the
request fields. Once asserted, ``tx_req_valid`` and the request fields must
stay stable until the request is accepted.

``tx_req_ready`` is 0 when any of these holds:

* the core is in reset or initialising (section 6);
* ``CTRL.ENABLE`` is 0 in the core's copy of the configuration;
* four requests of the engine are on their way to the slices by the count
  kept at the engine's port, which learns one cycle late that a request has
  left for its slice;
* the engine's reorder buffer has no free entry (checked for every request,
  read or write).

Only reads are answered. Each accepted read produces exactly one response,
``tx_rsp_valid`` high for one cycle with the line's 256 bits. Responses of
one engine come back in the order in which the reads were accepted. There is
no backpressure on the response port.

A write with ``tx_req_mask`` all zeros is legal and changes no data. It is
counted, and a miss fills the line, as for any other write. A write
stores each byte lane whose mask bit is 1 and marks dirty each field (bytes
4f+3:4f) that has at least one such lane.

2.3 Payload bus
---------------

The receive payload bus of the packet path passes through the block.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``pl_in_data``     in   1024   payload data from the parser (west edge)
``pl_in_side``     in   64     payload sideband
``pl_out_data``    out  1024   payload data to the DMA engine (east edge)
``pl_out_side``    out  64     payload sideband
=================  ===  =====  ==============================================

Each slice holds one register stage of all 1,088 bits, so
``pl_out_*`` equals ``pl_in_*`` delayed by exactly eight ``clk`` cycles. The
stages have no reset and no enable. The bus is not affected by ``rst_n``.

2.4 Fill link
-------------

The fill link carries fill requests and evictions to the CFU and fill
responses back.

===================  ===  =====  ============================================
Port                 Dir  Width  Description
===================  ===  =====  ============================================
``fl_req_valid``     out  1      one message in this cycle
``fl_req_kind``      out  1      0 fill request, 1 eviction
``fl_req_qpn``       out  24     queue-pair number of the line
``fl_req_dirty``     out  8      eviction: dirty fields; fill: 0
``fl_req_data``      out  256    eviction: the whole line; fill: 0
``fl_req_credit``    in   1      CFU returns one request credit
``fl_rsp_valid``     in   1      one fill response in this cycle
``fl_rsp_qpn``       in   24     queue-pair number of the filled line
``fl_rsp_data``      in   256    line data
``fl_rsp_credit``    out  1      top returns one response credit
===================  ===  =====  ============================================

Requests. The top holds 8 request credits after the core reset. It sends a
message only with a credit, and the CFU asserts ``fl_req_credit`` for one
cycle for each message that it has taken from its buffer. A miss sends an
eviction first when the victim line has a dirty field, then the fill
request. Messages leave in one order, and the CFU must serve them in that
order, so a fill issued after an eviction of the same queue pair returns the
evicted data merged into the CFU's copy (dirty fields only).

Responses. The CFU holds 4 response credits after the core reset. It sends
a response only with a credit, and the top asserts ``fl_rsp_credit`` for one
cycle for each response that it has passed on to its slice. A fill response
answers exactly one outstanding fill request, identified by its queue-pair
number. Responses may come back in any order and after any delay. The CFU
answers each fill request that it has taken exactly once and sends no other
response. A response whose queue-pair number matches no outstanding fill is
dropped.

2.5 APB port
------------

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr`` follow AMBA APB3. Every transfer completes in its first
access cycle (``apb_pready`` is 1) except while the APB side is in reset,
when ``apb_pready`` is 0. ``apb_pslverr`` is 1 for an access to an address
that is not in the register map, and 0 otherwise. An address whose
``apb_paddr[1:0]`` is not 0 is not in the register map. Writes to read-only
registers are ignored without an error. The master must drop a transfer that
is in progress when ``presetn`` is asserted.

3 Registers
===========

The registers are 32 bits wide at word addresses. Unused bits read as 0.

========  ===============  ====  ==========  ================================
Offset    Name             Type  Reset       Description
========  ===============  ====  ==========  ================================
0x000     ``ID``           RO    0x51504331  block identity
0x004     ``CTRL``         RW    0x00000001  bit 0 ``ENABLE``
0x008     ``FIELD_OWNER``  RW    0x000000F0  bit f: owner of field f, 0 tx,
                                             1 rx
0x00C     ``STATUS``       RO    0x00000000  bit 0 ``INIT_DONE``, bit 1
                                             ``SNAP_BUSY``
0x010     ``SNAPSHOT``     WO    0           write with bit 0 set to take a
                                             counter snapshot, reads as 0
0x020     ``TX_HITS``      RO    0           snapshot
0x024     ``TX_MISSES``    RO    0           snapshot
0x028     ``TX_EVICTS``    RO    0           snapshot
0x030     ``RX_HITS``      RO    0           snapshot
0x034     ``RX_MISSES``    RO    0           snapshot
0x038     ``RX_EVICTS``    RO    0           snapshot
========  ===============  ====  ==========  ================================

``CTRL`` and ``FIELD_OWNER`` live in the APB domain and are copied to the
core by a request and acknowledge handshake that repeats without end, so the
core's copy follows a write within 200 ns. ``ENABLE`` = 0 holds both
request ports not ready. Requests already accepted complete normally.

``FIELD_OWNER`` never changes what is stored. Writes of both engines are
stored whatever the owner of the field. The register only chooses which
write goes first when both engines write a common field of one line in the
same cycle (section 4.2).

``INIT_DONE`` is 1 once the core has cleared its tags after the last core
reset and has received the configuration at least once since the later of
the two resets. It falls within three ``pclk`` cycles after either reset is
asserted and stays 0 while either side is in reset.

The counters count in the core, are cleared by the core reset, and wrap at
2^32. A hit is a request that finds its line resident in stage S2. A miss is
a request that allocates a miss register. An eviction is an eviction message
caused by a miss of that engine. Writing ``SNAPSHOT`` sets ``SNAP_BUSY``;
the six counters are copied as one set in the core and then into the APB
registers, and ``SNAP_BUSY`` falls. A snapshot write while ``SNAP_BUSY`` is 1
is ignored. Reading a counter before the first snapshot gives 0.

4 Ordering and collisions
=========================

The cache is transparent: a read returns, for every byte lane, the value of
the last write to that lane of that queue pair, or the CFU's value when
there was none. The CFU's copy of a queue pair is what the tests preload or
what the last eviction left in it.

4.1 One engine
--------------

Requests of one engine to one queue pair take effect in acceptance order. A
read therefore returns every earlier write of its own engine to that queue
pair. Requests of one engine to different queue pairs may complete in any
order internally; read responses still come back in acceptance order.

4.2 Both engines on one line
----------------------------

Requests of the two engines to one line take effect in the order in which
they pass stage S1 of the slice. That order is not fixed by the ports while
both requests are outstanding. The rules that bound it are:

* A request R of one engine takes effect after a write W of the other
  engine when a read of W's engine to the same line, accepted after W, has
  returned its response before R was accepted.
* A read R takes effect before a write W of the other engine when W is
  accepted after R's response has returned.
* Within those bounds each read returns the line as it stood after some
  prefix of the other engine's writes to it.

Requests of the two engines accepted in one cycle, when neither engine has
another request outstanding, meet in one cycle of S1.

Cases in one cycle of S1, all outcomes fixed:

===============================  ===========================================
Case                             Outcome
===============================  ===========================================
two reads of one line            both proceed
read and write of one line       both proceed; the read returns the line
                                 without that write
two writes, no common field      both proceed; lanes merge into one write
two writes, common field         the owner of the lowest common field (by
                                 ``FIELD_OWNER``) proceeds, the other is held
                                 one cycle and so takes effect after it
one bank, different lines        the engine that lost the previous conflict
                                 proceeds, the other is held one cycle; tx
                                 wins the first conflict after reset
different banks                  both proceed
===============================  ===========================================

A request that was held in the previous cycle always proceeds, so no request
is held two cycles running by the other engine. Every accepted request takes
effect within a bounded number of cycles, whatever the other engine sends.

4.3 Misses, fills and evictions
-------------------------------

================================================  ===========================
Case                                              Outcome
================================================  ===========================
read or write misses, MSHR of its engine free     eviction (if victim dirty)
                                                  then fill request; the
                                                  request waits in the MSHR
                                                  and completes on the fill
miss while the engine's MSHR is busy              request and all younger
                                                  requests of its engine in
                                                  the slice are replayed
request to a bank and index with a fill pending   replayed until the fill
(either engine)                                   completes
both engines miss on one line in one cycle        one fill; tx allocates when
                                                  its MSHR is free, else rx;
                                                  the other replays and takes
                                                  effect after it
fill of a parked write                            the fill data is merged with
                                                  the write by lane, the
                                                  written fields are dirty
fill of a parked read                             the read returns the fill
                                                  data
write then read of one line, next cycle           the read returns the write
                                                  (forwarded)
write then eviction inside the drain window       the eviction carries the
                                                  write and its field is dirty
fill responses out of order                       each completes its own MSHR
================================================  ===========================

A line is dirty from its first write until it is evicted. A clean victim is
dropped without a message.

5 Latency and throughput
========================

A read hit with no collision, accepted in cycle 0, returns in cycle 7. Each
engine can be accepted in every cycle when its requests hit and do not
collide, including a stream to one queue pair, so each port carries
1.19 G requests per second. Collisions, misses, full buffers and replays
cost cycles but never change the data or the response order.

6 Resets
========

6.1 Core reset ``rst_n``
------------------------

``rst_n`` is asserted asynchronously and released synchronously inside the
block. It must be held low for at least 8 ``clk`` cycles. The engines, the
CFU and the payload owner share it, so the fill link restarts with full
credits on both sides. The engines must not assert ``*_req_valid`` while
``rst_n`` is 0.

While the core is in reset, and from the third rising edge of ``clk`` after
``rst_n`` falls, ``*_req_ready`` is 0, ``*_rsp_valid``, ``fl_req_valid`` and
``fl_rsp_credit`` are 0, and the reorder buffers, queues, write buffers, miss
registers and counters are empty or zero. Contents of lines are lost.

After release, each slice clears its 256 tags in 128 cycles. The request
ports become ready once the tags are cleared and the core has received the
configuration once (typically within 200 cycles of release).

6.2 APB reset ``presetn``
-------------------------

``presetn`` is asserted asynchronously and released synchronously. It must
be held low for at least 4 ``pclk`` cycles. It resets the APB registers to
their reset values. The core's copy of the configuration is kept until the
first transfer after release, which sends the reset values. Traffic on the
engine ports is not interrupted.

6.3 Both resets
---------------

The two resets may be asserted in any order and overlap in any way. After
both are released the block behaves as after power-up. At power-up,
``rst_n`` must stay asserted until ``presetn`` has been asserted for two
``pclk`` cycles, so that the core never samples an APB handshake register
that its reset has not yet cleared.

A snapshot in progress when ``presetn`` is asserted is abandoned, and
``SNAP_BUSY`` falls. A snapshot in progress when only ``rst_n`` is asserted
returns one whole set of six counters. If the core copied the counters
before its reset took effect, that set is returned, and ``SNAP_BUSY`` can
fall while ``rst_n`` is still 0. Otherwise the copy waits for the release,
the set holds the counters' values after the reset, and ``SNAP_BUSY`` stays
1 until ``rst_n`` has been released.

7 Slice ports (``qpc_slice``)
=============================

The slice is a hardened block. All its ports sit on its south edge except
the payload, which enters on the west edge and leaves on the east edge.

7.1 Ports
---------

The ``tx_`` ports are listed. The ``rx_`` ports are identical.

========================  ===  =====  ===========================================
Port                      Dir  Width  Description
========================  ===  =====  ===========================================
``clk``                   in   1      core clock
``rst_n``                 in   1      core reset, synchronous, from the top
``scan_en``               in   1      scan shift enable
``scan_in``               in   8      chain inputs
``scan_out``              out  8      chain outputs
``cfg_field_owner``       in   8      core copy of ``FIELD_OWNER``
``init_done``             out  1      tag clear finished after reset
``tx_req_valid``          in   1      request for this slice
``tx_req_qpn``            in   24
``tx_req_write``          in   1
``tx_req_data``           in   256
``tx_req_mask``           in   32
``tx_req_seq``            in   3      reorder-buffer entry of a read
``tx_req_credit``         out  1      one input-queue entry freed
``tx_rsp_announce``       out  1      a read is in S2, or an answer was pushed
``tx_rsp_announce_seq``   out  3      sequence tag of the announce
``tx_rsp_cancel``         out  1      last cycle's read announce pushed nothing
``tx_rsp_grant``          in   1      pop the head of the output queue
``tx_rsp_valid``          out  1      the head of the output queue is full
``tx_rsp_seq``            out  3      head of the output queue
``tx_rsp_data``           out  256    head of the output queue
``tx_hit``                out  1      counter event
``tx_miss``               out  1      counter event
``tx_evict``              out  1      counter event
``fl_req_avail``          out  1      one message entered the message queue
``fl_req_grant``          in   1      pop the head of the message queue
``fl_req_kind``           out  1      head of the message queue
``fl_req_qpn``            out  24
``fl_req_dirty``          out  8
``fl_req_data``           out  256
``fl_rsp_valid``          in   1      fill response for this slice
``fl_rsp_qpn``            in   24
``fl_rsp_data``           in   256
``pl_in_data``            in   1024   west edge
``pl_in_side``            in   64     west edge
``pl_out_data``           out  1024   east edge
``pl_out_side``           out  64     east edge
========================  ===  =====  ===========================================

7.2 Slice protocol
------------------

The response, announce, cancel and credit outputs are driven straight from
registers, and the message outputs by a register or by one multiplexer of
registers under a registered select. Every slice input is driven by a
register of the top. The request fields come from the head register of the
top's request queue, and ``tx_req_valid`` from one AND of three registered
bits. The grants come straight from one-bit registers beside the slice, and
the other inputs pass at most one gate that decodes the slice.

* ``tx_req_valid`` writes the request into the slice's input queue at the
  end of the cycle. The top sends only with a credit. It starts with 4
  credits per slice and engine after reset and gets one back for each cycle
  in which ``tx_req_credit`` is 1.
* ``tx_rsp_announce`` is 1 in each cycle in which a read of the engine is in
  S2, before its hit is known, and in the cycle after a fill answer was
  written into the output queue. ``tx_rsp_announce_seq`` gives its sequence
  tag. The two kinds never fall in one cycle.
* ``tx_rsp_cancel`` is 1 in the cycle after a read announce whose read wrote
  no response (a miss, a replay or a full output queue). An answer's
  announce is never cancelled. The responses that a slice announces and does
  not cancel enter its output queue in the order of their announces.
* ``tx_rsp_valid``, ``tx_rsp_seq`` and ``tx_rsp_data`` always show the head
  of the output queue. The slice pops the head at the end of a cycle in
  which ``tx_rsp_grant`` is 1 and ``tx_rsp_valid`` is 1, and the top captures
  the head in the same cycle. A grant while ``tx_rsp_valid`` is 0 pops
  nothing.
* ``fl_req_avail`` is 1 for one cycle for each message written into the
  message head, and ``fl_req_kind`` to ``fl_req_data`` show the head. The
  slice clears the head at the end of a cycle in which ``fl_req_grant`` is 1.
  ``fl_req_grant`` comes three cycles after ``fl_req_avail`` at the
  earliest, and the head must not change before it. Messages of one slice
  leave in the order in which they were written.
* ``fl_rsp_valid`` delivers one fill response, which the slice always
  accepts.
* ``tx_hit``, ``tx_miss`` and ``tx_evict`` are one-cycle events, each at
  most once per cycle.
* ``init_done`` rises once the tag clear has finished after ``rst_n`` and
  stays high until the next reset. The slice never accepts a request before
  that, because the top holds its request ports not ready.

7.3 Address mapping
-------------------

The mapping is fixed by these functions of the queue-pair number ``q``.

=========  ====================================================================
Item       Rule
=========  ====================================================================
bank       ``q[0]``
slice      ``q[3:1] ^ q[13:11] ^ q[16:14] ^ q[19:17] ^ q[22:20] ^ {2'b00, q[23]}``
index      ``q[10:4]``
tag        ``q[23:11]``
=========  ====================================================================

The slice bits of a victim are recovered as ``q[3:1] = slice ^ fold(tag)``,
where ``fold(tag)`` is the same XOR of the tag bits.
