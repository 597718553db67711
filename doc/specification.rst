.. ===========================================================================
.. specification.rst : specification of Ifakara-QPC
.. ===========================================================================

==============================
Ifakara-QPC specification
==============================

1 Design
========

Ifakara-QPC is the queue-pair context cache of an 800GbE RDMA NIC. It holds
the contexts that the transmit engine (requester) and the receive engine
(responder) read and update for every packet, and it fills and evicts them
over a credit link to the context fetch unit (CFU). It is built in ASAP7 for a
core clock of 1.19 GHz, the minimum-size packet rate of one 800GbE port. What
is seen at the ports and registers is specified in Ifakara-QPC interface.

The block has two levels. Eight identical hardened slices (``qpc_slice``,
instances ``u_slice0`` to ``u_slice7`` from west to east) hold the lines. The
top (``qpc_top``) holds the ingress of each engine, the reorder buffers, the
return paths, the fill-link arbiter, the APB register block, the clock-domain
crossings and the reset synchronisers. A 1,088-bit payload bus of the
neighbouring packet path runs through every slice with one register stage in
each. The two levels are summarised in the table below.

=============  =========  ================  =========================  =============
Level          Instances  Cells (estimate)  Macros                     Signal layers
=============  =========  ================  =========================  =============
``qpc_slice``  8          22,000 each       10 ``fakeregfile_128x64``  M1 to M6
``qpc_top``    1          about 39,000      8 slices                   M1 to M7
=============  =========  ================  =========================  =============

M8 and M9 carry only the top's power grid. Both cell estimates are derived in
section 14. The top was first estimated at 14,000 cells, a figure that left out
the spine, and it is corrected after trial synthesis and the spine of
section 10.2.

The RTL is plain Verilog with one module per file. Every macro, clock gate and
synchroniser is instantiated through a wrapper (``qpc_sram_128x64``,
``qpc_clock_gate``, ``qpc_sync`` and ``qpc_reset_sync``).

2 Address mapping
=================

The functions that map a queue-pair number to a bank, slice, index and tag
are given in Ifakara-QPC interface, section 7.3. They are used as follows.

* The top computes the slice of the request at the head of each engine's
  request queue (module ``qpc_hash``), in the cycle in which it is sent. The
  slice receives the whole queue-pair number and takes bank, index and tag
  from it without logic.
* The bank is the queue-pair parity, and consecutive queue pairs alternate
  banks.
* The slice hash folds the upper queue-pair bits into the lower three, so
  queue pairs that share an index spread over all eight slices.
* A slice builds the queue-pair number of a victim from the stored tag, the
  index, the bank and its own slice number. It takes the slice number from the
  hash of the request that misses. No slice needs a strap for its position,
  and all eight share one layout.

3 Request pipeline and latency
==============================

3.1 Read hit
------------

A read of the transmit engine passes the stages in the table below. The
receive engine mirrors it from the east end. Cycle 0 is the cycle in which the
request is accepted at the port.

=====  =================  ===================================================
Cycle  Place              Work
=====  =================  ===================================================
0      west end           handshake at the port, reorder-buffer tail taken
                          as the sequence tag, port bus into the ingress
                          register beside the port
1      spine              ingress register into the request queue at the
                          middle, and into its head register when the queue
                          is empty
2      spine              head register, with its slice select decoded when
                          it was loaded, sent to the slice with a credit,
                          input queue written at the end of the cycle
3      slice S1           candidate chosen, conflicts with the other engine
                          resolved, read address of the bank's five macros
4      slice S2           tag compare, hit decided, write-buffer
                          forwarding, response written into the output
                          queue; the announce (``tx_rsp_announce``) is
                          driven from a register loaded with the S2 valid,
                          and the half row's return arbiter picks and
                          writes the grant copy beside the slice
5      spine              granted head through the taps of its half into
                          the half's return register; a read that did not
                          push a response in S2 drives ``tx_rsp_cancel``
6      spine, west end    both return registers into the reorder buffer, and
                          straight into the output register when one holds
                          the head
7      west port          output register drives ``tx_rsp_valid`` and
                          ``tx_rsp_data``
=====  =================  ===================================================

Every slice, near or far, takes the same path, and the latency does not
depend on where a line lies. A write passes cycles 0 to 4 and ends in the write
buffer.

3.2 Why seven cycles
--------------------

The first plan answered in cycle 6. Its top granted each slice a return slot
one cycle ahead, predicted from the send time of each read, so that the grant
met the response as it entered the slice's output register. A read held in S1
then missed its booked slot, and every later slot of its engine had to move
with it, which stalled the engine for up to seven cycles. The return arbiter
as built grants only responses that a slice has announced, and nothing is
predicted or booked.

The announce is made in S2, before the hit is known, so that the arbiter picks
in the same cycle in which the response enters the output queue. A read that
does not push a response cancels its announce one cycle later (section 5.3).
The cycle that an announce after the push would cost is spent on the ingress
register at the port instead. Without it, cycle 0 carried the port's input
delay and 0.7 mm of lane to the queue at the middle, which no placement of the
routed top of run T12 could close (Ifakara-QPC flow runs, record of run T12,
section 2).

The latency therefore equals the limit, and no cycle is left for a timing
fix. No leg of a wide bus may be longer than about 0.75 mm, and the legs are
budgeted in section 5.8.

4 Slice microarchitecture
=========================

4.1 Storage
-----------

Each slice has two banks, selected by the bank bit. A bank has four data
macros and one tag macro, each a register file of 128 words of 64 bits with one
read and one write port. Data macro w holds bytes 8w to 8w+7 of the line. The
instances are named ``u_bank<b>_data<w>`` and ``u_bank<b>_tag``, and the
floorplan finds them by these names.

The tag word is laid out as in the table below. Bits 63 to 22 are never
written, because their mask bits are always 0.

=======  ===========  ======================================================
Bits     Field        Written by
=======  ===========  ======================================================
12:0     tag          fill, tag clear
13       valid        fill, tag clear
21:14    dirty[7:0]   fill (the fields of a parked write), tag clear, and
                      write-buffer drain (set under a mask of the entry's
                      fields)
=======  ===========  ======================================================

The tag word holds no fill-pending state. The state of a line that is being
filled lives in the miss registers (MSHRs), which S2 compares by bank and
index. S2 therefore never writes the tag macro, and the macro's one write
port serves only the tag clear, the fill and the drain. A fill-pending state in
the macro would need a tag write from S2, which can fall on the edge of a fill
of another index, and it would hold the next read of the bank for one cycle.

4.2 Input queues
----------------

Each engine has an input queue in each slice with one entry for each credit
of the top. An entry holds the queue-pair number, the write flag, data, mask
and sequence tag. The bus arrives late after up to 0.7 mm of wire, so the
free entry at the tail captures the request bus in every cycle, with a clock
gate enabled from registered state only. ``tx_req_valid`` goes into a single
register, and the tail advances one cycle later. Each entry's registers sit
behind a clock gate of their own.

The tail pointer names the entry written next, and the S1 pointer the next
candidate for S1. A request stays in its entry until it completes in S2 or
parks in an MSHR. S2 and the write buffer read the write data and mask from
the entry, and the pipeline carries only the entry's pointer. The release is
sent to the top as a registered ``tx_req_credit`` pulse. A replay moves the
S1 pointer back to the replayed entry, and every younger request of that
engine in the slice passes S1 again in order.

4.3 Stage S1
------------

The S1 candidate of an engine is the entry at its S1 pointer. A candidate
is held in S1, with no macro read, in any of these cases:

* the tag clear after reset has not finished
* a fill writes the candidate's bank in this cycle
* the engine's MSHR holds a read answer that waits to enter the output queue
  (section 4.7)
* it loses a conflict with the other engine's candidate

A candidate that proceeds drives the read address of its bank's five macros at
the end of S1. Two candidates of one line share one read. When the engine's
request in S2 replays in the same cycle, the candidate is squashed after its
read and does not enter S2.

The two candidates conflict when they address one bank but different lines,
or one line with a field that both write. Which engine proceeds, and the
outcome of every other case in one S1 cycle, are given in Ifakara-QPC
interface, section 4.2. The slice keeps two registers of conflict history,
whether the last cycle had a conflict and which engine lost it. A candidate
held by a conflict in the previous cycle always proceeds, which keeps any
request from being held two cycles in a row.

4.4 Stage S2
------------

S2 receives the tag word and the forwarded line of each bank. A request
hits when the stored tag equals its tag, the line is valid and no MSHR of
either engine waits for a fill on its bank and index. The MSHR state is taken
as registered at the start of the cycle, and an MSHR allocated at the end of
the previous cycle counts.

A request in S2 replays, and stays in its input queue, when any of these
holds:

* an MSHR waits for a fill on its bank and index
* it misses while its engine's MSHR is busy
* both engines miss on one line in one cycle and the other engine allocates
* it is a write hit and the write buffer has neither a coalescing nor a free
  entry
* it is a read hit and its output queue is full by the registered occupancy

A read hit pushes the sequence tag and the forwarded line into the engine's
output queue. A write hit inserts into the write buffer. A miss with a free
MSHR allocates it (section 4.6). In each of these cases the input-queue entry
is released, and the engine's hit or miss event is registered for the
counters.

A fill answer never replays, because the read that it answers has already left
the input queue. It waits in its MSHR and holds the engine's S1 instead
(section 4.7).

Every read in S2 is announced to the top in that cycle by
``tx_rsp_announce``, with its sequence tag on ``tx_rsp_announce_seq``. Both
come from registers loaded at the end of S1 together with the S2 valid, so
the announce is made before the hit is known. A read that leaves S2 without
pushing a response, because it misses, replays or finds its output queue
full, sets a register that drives ``tx_rsp_cancel`` in the next cycle.

4.5 Write buffer and forwarding
-------------------------------

Each bank has a write buffer of ``WRITE_BUFFER_DEPTH`` entries, a parameter
of ``qpc_slice`` that is legal from 2 to 8. The depth in use is given in
Ifakara-QPC interface, section 1.1. An entry holds an index, 256 data bits and
32 lane-mask bits, and its fields follow from its lanes.

A write hit is inserted at the end of S2. It coalesces into the entry of the
same index unless that entry drains in this cycle, and otherwise takes the
next free entry. Writes of both engines to one line in one cycle merge lane by
lane into one insert. They never share a field, because S1 holds one of them.
The data registers have one clock gate for each entry and lane, and a
coalescing write loads only its own lanes.

The oldest entry of each bank drains in each cycle. It writes the four data
macros under its lane mask, expanded to bits, and sets the dirty bits of its
fields in the tag macro under a mask of those fields alone. A drain needs no
read of the tag word. A drain of a bank waits while a fill writes that bank
and while either engine's S1 candidate addresses the entry's bank and index,
whether that candidate proceeds or not. The wait cannot depend on whether a
candidate proceeds, because a candidate proceeds unless its S2 request
replays, and a write replays when the buffer has no entry for it. The entry
keeps forwarding while it waits, and no macro word is written on the edge on
which it is read.

A full buffer whose head waited in one cycle drains first in the next. A
register of the bank (drain-first flag) is set at the edge after a cycle in
which every entry is in use, the head is valid and the head did not drain.
While it is set, the head drains unless a fill writes the bank, and every S1
candidate at the bank and the head's index is held for that cycle as if
absent. A stream of either engine to the head's line would otherwise keep the
head in the buffer, and every write of the bank that needs a new entry would
replay as long as the stream lasts. The flag comes from a register and is
compared with the candidate's index beside the same-line check, so it adds
one gate ahead of the macro read enable and no loop. A buffer that is not
full never sets it, which keeps a stream of writes to one line at one write
a cycle. A held candidate proceeds in the next cycle, so every accepted
request takes effect within a bounded number of cycles.

Forwarding replaces, lane by lane, the macro data of an S2 read and of a
victim read with the buffer value of the same bank and index. The buffer as
seen by S2 holds every insert up to the end of the previous cycle, which
returns a write in S2 to a read in the next cycle. An entry keeps no tag. Every
entry at a bank and index belongs to the line resident there, because the
entries of a victim are dropped when its eviction is formed and no request
completes at that index before the fill.

Since the dirty bits travel with the entry and are written at the drain, a
write hit needs no tag write, and a stream of writes to one line from one
engine runs at one write a cycle.

4.6 Miss registers and fills
----------------------------

Each engine has one MSHR in each slice, with the states ``IDLE``,
``WAIT_FILL`` and ``ANSWER``. A miss with a free MSHR parks the whole request
in it. When the resident line is valid and has a dirty field, counted as the
stored dirty bits ORed with the fields of its buffer entries, the MSHR also
takes an eviction. The eviction carries the forwarded line and that dirty mask,
and the victim's buffer entries are dropped in the same cycle. The tag macro
is not written.

The fill-link messages of a slice leave through one message head register.
``fl_req_grant`` only clears the head. When the head is empty, the next
unsent message is loaded from registered MSHR state, the eviction before the fill request within an MSHR and the
transmit MSHR before the receive MSHR. Each load is announced by a registered
``fl_req_avail`` pulse. An MSHR accepts a fill only after its fill request has
left the slice.

A fill response is registered at the slice input, the line and queue-pair
number in every cycle without an enable. In the next cycle, the fill
cycle, it is matched by bank, index and tag to an MSHR in ``WAIT_FILL``, and it
is dropped if none matches. In the fill cycle the four data macros are written
with the whole line, with the lanes of a parked write in place of the fill
data, and the tag word is written with the tag, the valid bit and the fields
of the parked write as dirty. S1 candidates of that bank are held in the fill
cycle, and drains of that bank wait. After the fill of a parked write the MSHR
returns to ``IDLE``.

4.7 Output queues
-----------------

Each engine has an output queue of three entries of sequence tag and 256
data bits, with the oldest in entry 0. Entry 0 is the head, and its registers
and full flag drive ``tx_rsp_seq``, ``tx_rsp_data`` and ``tx_rsp_valid``
with no gate after them. ``tx_rsp_grant`` pops the head at the end of the
cycle in which it is 1, and every entry then takes the one above it. A grant
that finds the head empty pops nothing. The grant comes from a register in
the top beside the slice (section 5.3), so it arrives early enough to drive
the shift and the entries' clock-gate enables directly. The top holds the
grant low during reset.

A push writes the entry just above the entries that remain after the shift,
so a push and a pop can share a cycle. S2 sees the queue full when it holds
three entries, the head included even when it is granted in that cycle, so
that S2 does not wait for the grant.

A fill answer is pushed and then announced in the next cycle, as for a read
in S2, with its sequence tag. It is never cancelled. After the fill of a
parked read, the MSHR moves to ``ANSWER`` with the filled line, and the
engine's S1 is held. The answer is pushed in a cycle in which the engine's S2
holds no request and the queue has room. Otherwise the MSHR stays in
``ANSWER`` and S1 stays held. A request of the other bank can pass S1 in the
fill cycle itself and reach S2 in the first ``ANSWER`` cycle, so the S2
condition is needed, and a read hit and an answer are never pushed in one
cycle. Since S1 is held in the cycle of the push, no read is in S2 in the
next cycle, and an answer's announce never meets the announce of a read.

4.8 Tag clear
-------------

After the core reset, module ``qpc_tag_clear`` writes the used bits of the tag
word to 0 at every index of both banks, one index of each bank a cycle.
``init_done`` is then set and stays set until the next reset. The tag clear
uses the write port, and S1 is held while it runs.

5 Top microarchitecture
=======================

5.1 Ingress, request queue and credits
--------------------------------------

Each engine has an ingress (module ``qpc_ingress``) at its end of the spine,
the transmit engine's at the west end and the receive engine's at the east
end, and a request queue (module ``qpc_request_queue``) at the middle. The
ingress holds the handshake and the ingress register, which loads the port
bus in every cycle in which ready is 1. Its valid flop loads the accept, so
the port's valid reaches that flop but never a clock gate. In the next cycle
the ingress register writes the queue at the middle. The one-hot slice
select is hashed from the port bus in cycle 0, where the port leaves time to
spare, and travels with the request. A read takes the reorder-buffer tail as
its sequence tag. A write takes no reorder-buffer
entry, and its sequence tag is not used.

The queue holds four requests, a head register and three entries behind it,
and one credit counter for each slice. The head register is loaded ahead of
its send, from the oldest entry or straight from the ingress register when
the queue is empty, together with its slice select. The slice's decoded
valid is therefore one AND of registered bits: the head's valid, its select
bit for the slice and the slice's registered credit-available bit. The head
is sent in the first cycle in which its slice has a credit. The credit is
taken when the request is sent, not at acceptance, and the slice's
``tx_req_credit`` pulse gives it back. Requests leave the queue in the
order in which they were accepted.

The port's ready is a function of registered state at the engine's end
alone. It is 1 when the ingress's copy of core ready and enable is 1, the
reorder buffer has a free entry by its registered count, and the ingress's
count of requests not yet sent is below four. The count rises with each
accept and falls with each send, which the queue reports through a register
that reaches the engine's end one cycle later. It is therefore never below
the number of requests in the ingress register and the queue, and ready
never overfills the queue. The loop behind this count is derived in section
13.4.

The credit counters stand beside the queue because they must see each credit
pulse in the cycle in which the slice launches it (section 13.1). A copy of
them at the engine's end, which would keep a single request register there,
needs the pulse of the far slice over about 1.31 mm in one cycle. Its
outside part is 617 ps of repeated M6, 70 ps of counter and 31 ps of net
derate, and with the slice's 168 ps the path needs 886 ps of the 815 ps
window. M7 has 6% less delay per length when repeated and still needs about
846 ps. At the middle no credit pulse runs more than 0.7 mm.

The copy is one register in each ingress, loaded with the AND of the
core-ready register and the core copy of ``CTRL.ENABLE``, which both sit at
the middle of the spine (section 5.5). It keeps the 0.7 mm from the middle out
of the port path, and the port follows the core state one cycle later. The
effects at the port are listed in the table below.

===============================  ============================================
Change at the middle             Effect at the port
===============================  ============================================
core-ready register set          ready rises one edge later, and the first
                                 request is accepted on the second edge
                                 after the register is set
core copy of ``ENABLE`` set      the same, counted from the copy
core copy of ``ENABLE`` cleared  ready falls one edge later, and one request
                                 can still be accepted on that edge
core reset                       no extra edge, ready falls with the other
                                 core registers of the top
===============================  ============================================

After a core reset the ports therefore become ready one cycle after the
core-ready register is set, which is still within the bound of Ifakara-QPC
interface, section 6.1. A write of ``CTRL`` reaches the core copy within about 63 ns,
because the configuration handshake repeats every six ``pclk`` cycles and a
write made just after a held copy was loaded waits for the next transfer. The
port follows one ``clk`` cycle later, well inside the 200 ns of Ifakara-QPC
interface, section 3.

No request may be accepted while any register behind the port is in reset,
because the reset would clear it from the ingress register or the request
queue and its read would never be answered. The ingress register's valid is
reset with the other core registers of the top. The copies are therefore reset by the distribution
registers like every other core register of the top, and ready is 0 from edge
2 of the table in section 7.3, one edge before the slices' registers take
the reset. A copy without a reset, loaded only from the core-ready register,
would hold ready for one more edge and must not be used. After the release
the slices leave reset one edge after the top, and ready waits for
``init_done`` of every slice, so no request reaches a slice in reset.

5.2 Reorder buffers
-------------------

Each engine has a reorder buffer (module ``qpc_rob``) at its end of the
spine, with a full flag and 256 data bits for each entry and one output
register. It takes one response from each of its two return registers in a
cycle. Their sequence tags always differ, because a tag is one read in one
slice. A response whose sequence tag is the head goes straight into the output
register. Any other response is written into its entry, which selects between
the two returns by their decoded tags, and a full head entry is loaded into
the output register. An entry is freed when it is loaded into the output
register, not when it leaves it (section 13.2). The entries' data registers
sit behind clock gates.

5.3 Return arbiters and taps
----------------------------

Each engine has a return arbiter (module ``qpc_return_arbiter``) for each
half row, ``u_slice0`` to ``u_slice3`` (west) and ``u_slice4`` to
``u_slice7`` (east), placed at the centre of its half. For each slice it keeps
a queue of four sequence tags, those announced and not yet picked, in the
order of the announces. Four cover the three responses that a full output
queue holds and the announce of a read that will be cancelled. In each cycle
it picks one slice of its half, and an announce can be picked in its own
cycle. The pick is written into a one-bit grant copy beside the slice, which
drives the slice's ``tx_rsp_grant`` in the next cycle.

The arbiter picks the oldest response of its half first. For each slice that
has a tag waiting, the oldest tag, or the announce of the same cycle when none
waits, is compared by its distance from the engine's reorder-buffer head, and
the nearest wins. Within one slice the responses leave in the order in which
the slice pushed them. The arbiter takes a registered copy of the head. The
copy may be up to three cycles old and still orders every waiting tag
correctly, because a tag that the head frees is taken by a new read no
earlier than in the next cycle and announced no earlier than four cycles
after that. A read held one cycle in S1 therefore delays the later responses
of its engine by at most one cycle (design review, R17).

A cancel removes the slice's latest announce, which is the one of the
previous cycle, with the following rule. It keeps the count exact through
every mix of announces, cancels and picks.

* An announce picked in its own cycle, with no older tag of its slice
  waiting, is remembered for one cycle. Its cancel removes nothing, and its
  grant finds the slice's head empty and pops nothing.
* Any other cancel removes the latest tag of its slice before the pick of
  that cycle, so the pick sees only the tags left after the cancel. A new
  announce in the cycle of the cancel is added after that.

A rule that leaves a slice out of the pick in the cycle of its cancel also
keeps the count exact, but it holds back an older response of that slice by
one cycle. Together with a read held in S1 elsewhere in the half, that
delays a response by two cycles, which the return delay model finds
(Ifakara-QPC protocol models, section 5.6).

A grant that meets an empty head is harmless, because the chain carries the
slice's ``tx_rsp_valid`` as its valid bit and the reorder buffer takes a
return register's data only under that valid.

The announce, its tag and the cancel reach the arbiter late, after up to
0.3 mm of lane, so the arbiter prepares from its registers every term that
does not depend on them. These are whether a tag waits for each outcome of
the cancel, the distance of each slice's oldest stored tag from the head,
and a table of that distance against every value an announce tag can take.
The late inputs then only select. The cancel selects a waiting bit, each
announce tag indexes the tables of the other slices, and the waiting bits
select one of four relations for each pair of slices. Two announce tags are
compared by the wrap bit of each tag against the head and a sum-of-products
compare of the tags themselves, which selects last. The next state of each
tag queue is prepared for both outcomes of the pick, and the pick selects it
at the registers. The late logic stands in two modules of its own
(``qpc_return_pick``, and ``qpc_return_next`` for each slice) whose
hierarchy is kept through synthesis. The mapper takes every input as
arriving at once, and in a flattened arbiter it places the late inputs deep
in the cone.

The table below compares the arbiter of one cone, as it was before, with
the present one. It gives the levels from the late inputs in generic gates
and the delay of one arbiter mapped alone with the flow's mapping script on
the LVT cells at SS, with ideal wires.

=========================  ==================  =================
Path from the late inputs  Before              Present
=========================  ==================  =================
generic gates to the pick  21 levels           9 levels
generic gates to a flop    29 levels           12 levels
mapped, to the pick        458.3 ps            286.5 ps
mapped, to a flop          549.3 ps            436.9 ps
cells of one arbiter       860                 1,638
=========================  ==================  =================

The pick still takes about 290 ps, against the 150 ps that the leg of cycle
4 budgets for it (section 5.8). About 60 ps of it are the buffers that
spread each announce tag to the tables and compares of the three other
slices.

Under each slice stands a tap (module ``qpc_spine_tap``, instances
``u_tap0`` to ``u_tap7``). It holds the slice's grant copies of both engines
and of the fill link, the AND of each of the slice's heads with its grant
copy, and one OR stage of each chain. A return chain carries the valid, the
sequence tag and the data of the head, 260 bits. Each chain runs tap by tap
towards the register that collects it, as listed in the table below.

========================  ==================  ======================  ============
Chain                     Taps in order       Register                Place
========================  ==================  ======================  ============
transmit, west half       ``u_tap3`` to 0     ``u_tx_west_return``    west end
transmit, east half       ``u_tap7`` to 4     ``u_tx_east_return``    middle
receive, west half        ``u_tap0`` to 3     ``u_rx_west_return``    middle
receive, east half        ``u_tap4`` to 7     ``u_rx_east_return``    east end
fill messages, west half  ``u_tap0`` to 3     fill-link middle        middle
fill messages, east half  ``u_tap7`` to 4     fill-link middle        middle
========================  ==================  ======================  ============

The return registers (module ``qpc_return_register``) of the near half stand
beside the reorder buffer and those of the far half at the middle. Each
registers the chain's valid bit, and loads the sequence tag and data on every
edge without a clock gate. A gate's enable would have to arrive ahead of the
registers' clock at the end of a cycle-5 leg.

A tap holds eight copies of each return grant and nine of the fill-message
grant, each selecting 33 bits of its chain. A single grant register drove
260 gates through a buffer tree of about 250 ps at SS (run T15d).

The taps keep their hierarchy through synthesis (``keep_hierarchy``), so that
the flow can place each one under its own slice with a region. When they are
folded into the top, the placer pulls the gates of every slice to the middle
and the paths become a star, which is what run T2 placed. Only one slice of a
half drives a chain in a cycle, and no path runs from one slice into another.

Two responses of one engine can arrive in one cycle, one from each half, and
the reorder buffer takes both. At most eight reads are outstanding, so the
entries absorb every burst and no arbiter needs back-pressure.

5.4 Fill link
-------------

The fill link (module ``qpc_fill_link``) sits at the middle of the spine. On
the request side each slice's ``fl_req_avail`` is registered where it arrives
at the middle, because the end slices' announces cross about 0.7 mm of lane.
From that register the fill link counts, for each slice, the messages
announced and not yet granted. It picks one slice a cycle, round robin,
while a request credit is available, and the pick uses the credit. The
one-hot pick register at the middle is copied one cycle later into the grant
copy of the slice's tap, which drives ``fl_req_grant``. The granted slice's
message head passes the taps of its half into a middle register and then into
the ``fl_req_*`` port registers. The middle register's valid and clock gate
come from a flop that holds the OR of the pick register one cycle late.
Messages therefore leave in grant order, which is the order the CFU serves
(Ifakara-QPC interface, section 2.4).

A message passes the steps in the table below, counted from the cycle in
which its slice raises ``fl_req_avail``, when a credit is available and no
other slice is picked first.

=====  ======================================================================
Cycle  Step
=====  ======================================================================
0      ``fl_req_avail`` from the slice's register, into its register at the
       middle
1      counted as waiting, picked and the credit taken, pick register loaded
2      pick register copied into the grant copy of the slice's tap
3      ``fl_req_grant`` high, the message head through the taps of its half
       into the middle register, the head cleared in the slice
4      middle register into the ``fl_req_*`` port registers
5      ``fl_req_valid`` and the message at the port
=====  ======================================================================

The grant copy and the announce register each cost a cycle of the message,
and neither changes the credit loop, which runs from the pick. A request
credit comes back after 7 cycles at the earliest with no delay in the CFU,
which the 8 credits cover at one message a cycle. A slice announces no
further message before its grant, because its message head loads only after
``fl_req_grant``, and its next ``fl_req_avail`` comes two cycles after the
grant at the earliest. One slice therefore sends a message every five
cycles, and the eight slices together can still fill every cycle.

On the response side, ``fl_rsp_*`` is captured in a port register together
with the one-hot slice of its queue-pair number. In the next cycle that
register drives the queue-pair number and data to every slice and the decoded
``fl_rsp_valid`` to one of them, and ``fl_rsp_credit`` is pulsed one cycle
later from a register. The top never stalls a response, because every slice
accepts one in every cycle.

5.5 APB block and configuration
-------------------------------

The APB3 slave (module ``qpc_apb_regs``) runs on ``pclk`` and holds the
registers of Ifakara-QPC interface, section 3. Read data and ``apb_pslverr``
are registered in the setup phase. No combinational path runs from
``apb_paddr`` to ``apb_prdata``, because the port's input and output budgets
each take half of the period. Both are loaded at every setup edge, also while
the APB side is in reset, because a transfer set up then waits with
``apb_pready`` 0 and completes after the release. The APB reset clears
``apb_pslverr`` only outside an access phase.

``CTRL.ENABLE`` and ``FIELD_OWNER`` are copied to the core by module
``qpc_config_sync``, a four-phase request and acknowledge handshake that the
APB side repeats without end. The APB side loads a held copy of both registers
when it raises its request and keeps it until the acknowledge has been seen.
The core side captures the held copy when its synchronised request is high
and its acknowledge is low, and sets a configuration-received flag on its
first capture after the core reset. The core copy drives ``cfg_field_owner``
of every slice and the ready copies of both ingresses (section 5.1).

The core is ready when every slice reports ``init_done`` and the
configuration has been received. This state is held in the core-ready
register at the middle of the spine. ``STATUS.INIT_DONE`` is that register
synchronised to ``pclk``, ANDed with a flag that the APB side sets when its
first transfer after the APB reset is acknowledged.

5.6 Counters and snapshot
-------------------------

Module ``qpc_counters`` registers the hit, miss and evict events of every
slice at the top and then adds the count of the eight slices' events to each
32-bit counter. No adder sits behind a long wire. Module
``qpc_snapshot_sync`` copies the six counters to the APB side by a second
four-phase handshake. The APB side raises its request only while the
acknowledge is low. On the synchronised request the core copies the counters
into held snapshot registers and acknowledges. The APB side loads its counter
registers when it sees the synchronised acknowledge, while the held data are
stable, and clears ``SNAP_BUSY`` after the acknowledge has fallen.

The held registers change only at a capture, which needs the synchronised
request, a low acknowledge and the core out of reset, and the acknowledge
rises with it. The core reset lets the acknowledge fall with the request but
never clears a raised acknowledge and never raises one. The held set
therefore stays stable from its capture until the APB side has copied it and
dropped its request, in every order of the core reset against the handshake.

5.7 Clock-domain crossings
--------------------------

Every crossing between ``clk`` and ``pclk`` carries single-bit controls
through ``qpc_sync`` (two stages, no reset, not scanned). Multi-bit data cross
only while held stable, and are captured under a synchronised control. The
crossings are listed in the table below.

=====================  ===========  =========================================
Control                Direction    Data held and captured under it
=====================  ===========  =========================================
configuration request  pclk to clk  ``CTRL.ENABLE``, ``FIELD_OWNER``
configuration ack      clk to pclk  none
snapshot request       pclk to clk  none
snapshot ack           clk to pclk  six 32-bit counters
core ready             clk to pclk  none (``STATUS.INIT_DONE``)
=====================  ===========  =========================================

In the constraints each crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, each with its written
reason.

5.8 Spine legs
--------------

Every leg of the spine is budgeted at SS from the 815 ps left of the period
after the setup uncertainty. The fixed part of a leg holds the launching
register's clock to output (about 60 ps), the logic of the leg, the setup of
the capturing register (about 40 ps) and, at a slice pin, the slice's share
of budget version 1. The rest is left for the lane. A lane is repeated with
``BUFx12f`` every 100 um, which the characterisation of one lane at SS found
best on both layers (Ifakara-QPC flow runs, record of run L1). Routed between
neighbouring wires, with 5% of net derate, such a lane crosses the distances
below at 0.598 ps/um on M4 and 0.539 ps/um on M6 with the LVT cell, and at
0.534 ps/um and 0.475 ps/um with the SLVT cell. The legs are listed in the
table below for the transmit engine, with the lane delays in ps. The
receive engine's port legs have 80 ps less, given in parentheses.

=====  ==================================  =======  ==========  =========  ======  ======  =======
Cycle  Leg                                 Longest  Fixed (ps)  Left (ps)  M4 LVT  M6 LVT  M6 SLVT
=====  ==================================  =======  ==========  =========  ======  ======  =======
0      port to ingress register            0.06 mm  430 (510)   385 (305)  36      32      29
1      ingress register to queue           0.73 mm  100         715        437     393     347
2      head register to slice pin          0.75 mm  210         605        449     404     356
5      slice credit to counter             0.75 mm  305         510        449     404     356
4      announce to arbiter to grant copy   0.54 mm  430         385        323     291     257
5      slice head through four taps to     0.69 mm  440         375        413     372     328
       the return register
5      message head through four taps to   0.69 mm  440         375        413     372     328
       the fill-link middle register
6      far return register to output       0.70 mm  180         635        419     377     333
       register
7      output register to port             0.06 mm  450 (530)   365 (285)  36      32      29
=====  ==================================  =======  ==========  =========  ======  ======  =======

The fixed parts are made up as follows. Cycle 0 holds the port's input delay
(340 ps, receive 420 ps), the port buffer (50 ps) and the setup. Cycle 2
holds the valid's AND gate (20 ps) and the slice's input share of 130 ps.
The credit leg holds the slice's output share of 195 ps and the credit
counter (70 ps). Cycle 4 holds the slice's output share of 240 ps and the
pick by age (150 ps). The chains of cycle 5 hold the same share and four
merge stages (160 ps). Cycle 6 holds the reorder buffer's select (80 ps).

The fill-message announce (``fl_req_avail``) of an end slice runs 0.70 mm
to its register at the middle (section 5.4). It has no logic on the way, so
its fixed part is the slice's output share of 240 ps and the setup, and the
535 ps left cover 419 ps of M4 with the LVT cell.

Only the chains of cycle 5, return and fill message alike, do not fit on M4.
They go on M6, where the LVT cell leaves 3 ps and the SLVT cell 47 ps, so
their repeaters are SLVT. Every other leg fits on M4 with at least 62 ps
to spare, and each lane's layer follows from the wire count of section 10.2.
These budgets hold until the flat run of budget version 2 replaces the slice
shares with measured ones.

6 Memories
==========

Every macro is a ``fakeregfile_128x64`` of the ASAP7 kit (128 words of 64
bits, one read and one write port, bit-wise write mask, 8.36 by 33.6 um),
instantiated through ``qpc_sram_128x64``. The ten macros of each slice make 80
in the block. All signal pins lie on the west edge of an unmirrored macro, on
M4. The supply pins are M4 strips across the full width at 0.768 um pitch over
the full height, and the macros obstruct M1 to M4. Writes are by byte lane, so
the eight mask pins of a byte share one net, which leaves 154 signal nets on
each macro.

The kit's Liberty view is typical only, so timing derates the macros' delays
by 10% at every corner. The figures are listed in the table below, and all of
them are estimates.

=====================  =======  ======================  ======================
Figure                 Typical  In timing               Bears on
=====================  =======  ======================  ======================
clock to read data     218 ps   196 ps early,           S2
                                240 ps late
input setup            50 ps    50 ps                   S1 address, writes
input hold             50 ps    50 ps                   early macro clock
power for IR analysis  3 mW     3 mW                    grid (section 11)
=====================  =======  ======================  ======================

The kit's behavioural model has the wrong ports, and the project keeps its own
(``fakeregfile_128x64`` under ``rtl/macro``). For a read of a word written on
the same edge it returns the inverted word. The design never uses such data
(sections 4.5 and 4.6), and the model makes a violation show as wrong data in
two-state simulation. The macros have no GDS and are black boxes in DRC and
LVS.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The block has two clocks. ``clk`` reaches every slice and the top's core
logic, and ``pclk`` reaches only the APB block of the top. Port names of
clocks and resets are the same at both levels where they exist. The modes are
listed in the table below.

=========  ===========  =====================================================
Mode       ``scan_en``  Clock periods
=========  ===========  =====================================================
``func``   0            as given in Ifakara-QPC interface, section 1.1
``shift``  1            10 ns on both clocks
=========  ===========  =====================================================

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. Every
timing run applies 5% derates, early and late, to cells and nets, and 10% to
the macros.

The clock enters the top at the middle of its south edge and runs as a
balanced trunk along the spine to every slice's clock pin and to the top's
register groups. The top groups are delayed to the slices' internal insertion
delay, which leaves little skew on the spine paths between a top register
and a slice register.

The trunk is a binary tree of BUFx12f buffers at a height of 50 um in the
spine. From the root at the middle, each of its four levels halves the
distance to its children (363, 182, 91 and 45 um), and each edge has a
buffer every 90 um or less, so every leaf lies at the same wire length and
buffer count from the root. Each of the 16 leaves serves one sixteenth of
the width over the spine's whole height and drives two buffers, one for the
free registers and one for the clock gates of its part. The tree builder
grows the local trees below them and behind each clock gate. Delay buffers
ahead of the early branches then bring the branch means together at the
fast corner, and each slice clock pin gets a BUFx12f of its own, fed from
the trunk or tree net whose arrival comes nearest the register mean less
the slice's internal delay (193 ps, the mean of the slice views'
clock-tree paths).

Inside a slice the macro clock pins arrive about 35 ps before the mean
clock arrival of the registers, so that most of the macros' input hold is met
by skew rather than by delay cells. The read paths gain that time, and the S1
address path and the write paths pay for it in setup. Delay cells cover what
remains.

The slice's register tree is built by the flow's tree builder with the
macro clock pins disconnected. Each clock pin then gets a BUFx12f buffer of
its own in the first legal row below the macro row, and both buffers of a
macro are connected to the net of the register tree whose arrival at the
macro's clock pins comes nearest the target. The clock pins sit 34 um
above that row, at the top of the macro, and load their wire with 25 fF
each, so the buffer and its wire add about 40 ps and the tap lies one or
two levels up the tree. One buffer for the four pins of a pair was tried
first: at global route its wire ran on M3 and added 124 ps with 285 ps of
slew at the slow corner.

Before the tree is built, every clock gate is cloned once for each 20 um
square that holds its flops, and each clone stands beside its flops. A
queue entry's gate clocks a few hundred flops across the whole slice width,
and with one gate the tree builder put a subtree of three levels behind it.
Those flops then arrived up to 86 ps after the mean at the fast corner, which
no delay cell on the inputs can cover without breaking their setup at the
slow corner. Sinks are clustered in groups of at most 16 within 25 um.

7.2 Reset structure
-------------------

``rst_n`` enters ``qpc_reset_sync`` on ``clk``, which asserts asynchronously
and releases after two edges. The distribution register that follows it
is copied once for each region of the spine (``qpc_reset_copy``): one at
each end, one at the middle, one beside the receive request queue, one for
each return arbiter, and one in each tap, which drives its slice's
``rst_n``. All copies load the synchroniser's output on the same edge, so
the top leaves reset as if from one register, and no reset wire runs
further than from the synchroniser to a copy in one cycle. Each slice
registers ``rst_n`` once more and resets its logic from that copy.
``presetn`` enters a second ``qpc_reset_sync`` on ``pclk``, which resets the
APB logic and drives ``apb_pready`` low. Only the two synchronisers reset
asynchronously. Every other register resets synchronously, because the ASAP7
scan flops have no asynchronous reset. Registers that hold only data (queue,
buffer, reorder-buffer and output entries, the payload stages) have no reset,
and their valid bits have one.

What each reset does at the ports is given in Ifakara-QPC interface, section
6. Inside the block a reset of one domain leaves the other running. Each side
of a crossing is reset by its own domain's reset, and the other side recovers
without a lost or repeated transfer, as follows.

* After a core reset alone, the core acknowledges the first configuration
  request that it sees. A configuration transfer in progress is captured
  again and sets the received flag.
* A snapshot that the core captured before its reset keeps its acknowledge
  through the reset, so the APB side copies the captured set and
  ``SNAP_BUSY`` can fall while the core is still in reset. A snapshot request
  not yet captured waits for the release, and is then captured from the
  counters as the reset left them.
* After an APB reset alone, the APB side raises no request before the
  acknowledge is low. The core keeps its copy of the configuration until the
  next transfer delivers the reset values.

7.3 Minimum reset lengths
-------------------------

The minimum lengths of both resets are stated in Ifakara-QPC interface,
section 6. Each must cover the registers that its reset passes through and
the handshakes that it must clear. The release is left out of the count,
because the synchroniser delays it by two further edges in both domains.

The core reset must last until every output of the block is quiet, so that
the engines and the CFU, which share the reset, meet no stale transfer when
they leave it. Its steps are listed in the table below, in ``clk`` edges from
the assertion.

====  ========================================================================
Edge  Step
====  ========================================================================
1     the distribution registers in the top take the reset
2     the top's core registers, the ready copies of both ingresses among
      them, and the slices' reset registers take it, so ready, response
      valid, fill-link valid and credit outputs are 0
3     the slices' registers take it, and the last announce, credit and
      message pulses launched by the slices land in the top, which is held
====  ========================================================================

The count allows one more edge for a synchroniser that clears on a clock edge
rather than at once, as it does when ``rst_n`` is already low before the first
edge, and every step then moves one edge later. The core reset therefore needs
four edges. The core ends of the two crossings add nothing, because their
synchronisers have no reset and the core acknowledges any request that it sees
after release. The minimum stated in the interface leaves four edges beyond
this.

The APB reset must last until no acknowledge from before the reset can reach
the APB logic, so that a request raised after release is never taken as
acknowledged by an old transfer. Its steps are listed in the table below, in
``pclk`` edges from the assertion.

====  ========================================================================
Edge  Step
====  ========================================================================
1     the APB registers take the reset, and both requests fall (the core
      sees each fall and lowers its acknowledge within three ``clk`` edges,
      3.4 ns at most, before the next ``pclk`` edge)
2     the first stage of each acknowledge synchroniser holds the low
3     the second stage holds it, and the APB logic sees the true acknowledge
====  ========================================================================

With the extra edge for the synchroniser, the APB reset needs four edges,
which is the minimum stated in the interface.

8 Clock gating
==============

Clock gates are instantiated as ``qpc_clock_gate`` and mapped to
``ICGx1_ASAP7_75t_R``. Each gate serves the data registers of one entry, or of
one lane of a write-buffer entry, and its enable is that entry's write. Valid
bits, pointers and control registers stay on the free clock. The gates are
listed in the table below, for the write-buffer depth of the interface.

=================================  ========  ===========  ===================
Registers                          Level     Gates        Count
=================================  ========  ===========  ===================
input-queue entries                slice     1 an entry   8
write-buffer entries               slice     1 a lane     256
MSHR request and line              slice     2 an MSHR    4
output-queue entries               slice     1 an entry   6
message head, fill input register  slice     1 each       2
ingress registers                  top       1 each       2
request-queue entries, head        top       4 an engine  8
reorder-buffer entries, output     top       9 an engine  18
fill-link middle, port, response   top       1 each       3
snapshot held and APB copies       top       1 each       2
=================================  ========  ===========  ===================

A slice has 276 gates and the top 33. The test enable of every gate is
``scan_en``, and every gated register shifts in ``shift`` mode. The payload
stages are not gated.

9 Scan
======

Every register is a scan flop except the stages of ``qpc_sync`` and
``qpc_reset_sync``. Synthesis maps registers to plain flops, which a script
swaps for ``SDFHx1_ASAP7_75t_R`` after the floorplan. ``SDFHx1`` has only an
inverted output, and a chain inverts at every flop. The chains are stitched by
location after global placement, and no chain ends on a synchroniser's first
stage.

Each slice has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. The core
is cut into eight strips of equal flop count, and chain k climbs one half of
strip k and comes down the other. It starts and ends at the foot of its
strip beside its pins. At the top, chain k (0 to 7) threads slice chain k of
``u_slice0`` to ``u_slice7`` in row order and then a segment of the top's
``clk`` registers. Chain 8 holds the ``pclk`` registers. In the RTL the scan
outputs are tied to 0 and the scan inputs are unread, because the flow inserts
the chains. Shift runs at 100 MHz on both clocks, and a scan shift simulation
through every chain checks the stitched netlists.

10 Floorplan
============

10.1 Slice
----------

The slice outline follows from its area, the starting utilisation of 52% and
the aspect of 1.75. From the estimate of section 14, 4,500 um2 of cells and
2,809 um2 of macros need a core of 14,050 um2, which is 157 um wide and 90 um
high. The floorplan script repeats this calculation on the synthesised
netlist, with every plain flop counted as its scan twin. It rounds the width
up to a multiple of 0.216 um and the height to a multiple of 2.16 um, which
holds whole rows and keeps the macros' M4 pins on track.

The ten macros stand in one row along the north edge, flush with it, as five
pairs. Each pair holds bank 0 (west, mirrored) and bank 1 (east) of one word
around a 12 um channel, into which both pin edges face. From west to east the
pairs hold data word 0, data word 1, the tags, data word 2 and data word 3. A
pair is 28.72 um wide and the row needs 143.6 um. The pairs stand at an
equal pitch of a fifth of the core width, each centred over its column of
logic. The pair channels, the gaps between pairs and the ends of the row are
narrower than 14 um and are blocked for cells, because rows there would get no
well tap.

The macro channel carries the 154 nets of each of its two macros. They leave
the macros on M4 and turn down on M3 and M5, which offer about 330 and 250
tracks across 12 um, against 308 nets.

The logic below the row is bit-sliced. Each 64-bit column of the input queues,
write buffers, forwarding and output queues sits under the pair of its data
word, and the control logic (S1, tag compare, MSHRs, credits) sits under the
tag pair.

The south-edge pins are listed in the table below. They take every third track
of M3 and M5 clear of the straps, with every second track as a fallback, and
each column spreads its pins evenly over its width.

=================  ======  ================================================
Column             Pins    Ports
=================  ======  ================================================
data word k (x4)   400     bits 64k to 64k+63 of the six data buses and
                           bits 8k to 8k+7 of both masks
tags               147     requests, responses, fill link, events, control
strips 0 to 7      17      ``scan_in[k]``, ``scan_out[k]`` at the foot of
                           strip k, ``scan_en``
=================  ======  ================================================

All 1,764 south pins fit, because a column of about 31 um offers about 470
slots on every third track. The payload enters on the west edge and leaves on
the east edge, each bit at the same height and on the same layer at both
edges. Over the macro row only M6 is free for it. The 33.6 um row holds 525
M6 tracks, of which the strap pairs take about 14%, and the payload takes the
450 free tracks there. The other 638 bits run below the row on every second
M4 and M6 track, which gives about 17 slots a micrometre and reaches about
37 um below the row. That span is the payload band. The 1,088 payload flops
are held inside it by a region. Each bit then runs straight across the slice
with a short turn to its flop, and other cells may share the band.

10.2 Top
--------

The eight slices stand in one row, all unmirrored so that the payload pins of
one slice face those of the next across the channel. The channels are 12 um
wide at most, and the payload crosses them straight. The slices of
166.536 um stand on a pitch of 177.984 um (11.448 um channels, the step of
the vertical track grid below 12 um), which gives a row of 1,412.4 um, a die
of 1,454.4 x 260.82 um and the middle at x = 727.2 um. The slices are placed
by a script that finds them by query, on a grid common to the tracks of the
routing layers. Standard-cell rows in the spine stop one macro halo
(2.16 um) below the slice row across the whole width, because row pieces
left in the gaps between slices get no strap. Above that line, rows exist
only in the strips of about 18.6 um between each end of the die and the
halo of the end slice. The payload port buffers stand there, level with
their pins and with the end slices' payload pins, so that each payload bit
runs straight from its port to its slice. With the buffers in the spine,
every payload bit ran down an 8 um strip and back up, 2,176 wires at each
end.

The spine runs along the south side under the row. Its height is set by the
horizontal wires that cross it. They are counted in the table below at two
cuts of the west half, the quarter cut at x = 250 um (inside ``u_slice1``) and
the cut beside the middle block, with every tap under its slice and every
return arbiter at the centre of its half. The east half mirrors the counts.

==========================================================  =======  ======
Wires                                                       Quarter  Middle
==========================================================  =======  ======
transmit port bus to the queue, ready, tail, send report     319      319
transmit broadcast from the queue, valids and credits        320      324
receive broadcast from the queue, valids and credits         320      324
transmit west return chain                                   259      0
receive west return chain                                    259      259
transmit east return register to the west reorder buffer     260      260
announces, picks and register valids of the west arbiters    9        1
west fill message chain, announces and picks                 293      297
fill response                                                282      284
counter events                                               12       24
configuration and ``init_done``                              10       12
total                                                        2,343    2,104
==========================================================  =======  ======

The quarter cut carries the most, because the near engine's request crosses it
twice, on the way to the queue and back to the near slices. M4 and M6 offer
20.8 and 15.6 tracks a micrometre, of which the top grid leaves 13.9 and 14.5
to a wire that crosses its straps. The via stacks from the rails to every M5
strap block a third of the M4 tracks, and the M6 straps 7% of M6. The lanes
span the spine less two margins of 8 um, the tap band and the macro halo. At
65% of the free tracks, M4's share of about 1,380 wires would need a spine of
199 um and a die over the top's limit of 380,000 um2. The spine is therefore
161.352 um high, the tallest within the limit with the slice row on the grid
common to the M4 and M6 tracks, and its lanes of 115.1 um hold the 2,343 wires
at 72% of the free tracks (record of run T13).
By the same count the middle cut held 2,059 wires before the request queues
and taps. Run T2, whose return and fill gates the placer pulled to the middle,
crossed it with about 4,480.

No wide bus runs more than 0.7 mm in one cycle. The chains and the
broadcasts run on M6, and the port buses, the far return legs and the fill
response on M4, with repeaters every 200 um. Each of their lane wires is
routed on its layer by plan after global route.

Each net that is strung with repeaters gets a lane, a height between 8 um
above the core's lower edge and 8 um below the tap bands, and its repeaters
stand on it. The lanes are spread over the nets by the golden ratio. Strung
towards their loads instead, the repeaters of every bus ended up along the
slices' lower edge, where the first global route of the spine found four
times the horizontal tracks in demand. In the same way the cells of each tap
keep their x and are spread over the whole height of the tap band. Each hop
of the chains between neighbouring taps goes down to a lane of its own,
because the band holds too few M6 tracks for the 800 chain wires.

The transmit ingress, its reorder buffer and its west return register stand
at the west end of the spine, and the receive ones at the east end. The
request queues, the far halves' return registers, the fill link and the APB
block stand in the middle. The receive queue stands 100 to 150 um east of the
centre, because the receive port leaves 80 ps less of cycle 0 than the
transmit port. The return arbiters stand at the centres of their halves, and
each tap under its own slice.

The flow holds these places with regions, which are listed in the table
below. An exclusive region admits only its members. An inclusive one
admits other cells too, because the port buffers and the buses to the
middle pass through it.

=====================  ==========  ==========================================
Region                 Kind        Place
=====================  ==========  ==========================================
``spine_middle``       exclusive   100 um wide at the centre: fill link,
                                   transmit request queue, far return
                                   registers
``receive_queue``      exclusive   60 um wide, centred 125 um east of the
                                   centre
``west_end``           inclusive   the first 70 um: transmit ingress, reorder
                                   buffer and west return register, with
                                   every gate whose loads all lie in it
``east_end``           inclusive   the last 70 um: the receive ones
``tap0`` to ``tap7``   inclusive   the top 28.08 um of the rows under each
                                   slice, to the middle of each channel
=====================  ==========  ==========================================

The engine ports sit at spine height on the
west and east edges, and the fill link, APB and scan ports on the south edge
in the middle. The payload ports line up with the pins of the end slices.

11 Power grid and IR drop
=========================

The slice grid has M1 and M2 rails under the rows, and M5 and M6 strap pairs
at a pitch of 5.4 um across the whole core. The straps continue over the macro
row, where M5 reaches the macros' M4 supply strips and M6 carries their current
across. The grid's pins are the M6 straps, which the top reaches from M7.

The top grid has M1 and M2 rails in the spine, M5 and M6 straps there, M7
straps over the whole die, and a mesh of M8 and M9 fed from the bumps (see
Ifakara-QPC integration notes, section 8). The slices draw about 1.3 A of
the top's 1.39 A on each net (eight at 115.3 mW, the top's own cells at
about 50 mW), and the analysis draws each slice's 165 mA at the middle of
its 18 M6 stripes, 9.2 mA a stripe. A stripe is 0.288 um wide at
1.3 ohm/um, so each micrometre between that middle and the nearest via of
its net costs 12 mV. The straps above M6 are therefore laid out from the
placed slices, with the slice pitch (177.984 um), the middle of the stripes
and the stripe pitch (5.4 um) read from the database, and they keep their
place over the slices when the die changes height.

The straps of the top grid are listed in the table below. Widths, spacings
and pitches are in micrometres, and a pitch holds one VDD and one VSS strap.

=====  ==========  =====  =======  =======  ==================================
Layer  Direction   Width  Spacing  Pitch    Place
=====  ==========  =====  =======  =======  ==================================
M1     horizontal  0.018           0.54     rails of the spine rows
M2     horizontal  0.018           0.54     over the M1 rails
M5     vertical    0.12   0.072    10.8     spine
M6     horizontal  0.288  0.096    10.8     spine
M7     vertical    0.544  0.072    11.124   whole die, a sixteenth of the
                                            slice pitch, pairs centred half a
                                            pitch from each slice middle
M7     vertical    0.544  0.072    177.984  three pairs 0.2 apart, centred on
                                            each slice middle
M8     horizontal  1.7    1.0      5.4      whole die, each strap 1.158 from
                                            its own net's slice stripe
M9     vertical    2.708  1.0      7.416    whole die, one 24th of the
                                            slice pitch, a pair centred on
                                            each slice middle
=====  ==========  =====  =======  =======  ==================================

The three M7 pairs at each slice middle give every net vias to the stripes
0.31, 1.05 and 1.67 um from the middle. M8 takes half the stripe pitch less
the 1.0 um spacing that M8 needs beside a strap wider than 1 um, and its
straps lie 1.158 um from their stripes, so that the M7 run from an M8 strap
down to a stripe stays short. M8 and M9 carry no signals. The M7 straps
block 14.1% of the M7 tracks (the grid of run T12 blocked 13.1%). The vias
from M6 to M7 and from M8 to M9 are placed at a cut pitch of 0.078 um and
0.114 um, wider than the tool's default, because the default breaks the via
spacing rules.

The bumps stand on a checkerboard of VDD and VSS. Their grid is listed in
the table below.

==================  ========================================================
Item                Value
==================  ========================================================
Pad                 16 um square, at least 1 um inside the die
Column pitch        35.366 um, a fifth of the slice pitch, one column on
                    each slice middle
Row pitch           30 um, the top row 9 um below the die's top edge, rows
                    down to the bottom edge
Net                 VDD where the column and row numbers, counted from the
                    west column and the top row, add up to an even number
Feed points         every M9 strap of the pad's net whose centre line runs
                    under the pad, at 17 points 1 um apart along it
==================  ========================================================

The die of 1,454.4 x 260.82 um holds 40 columns and 9 rows, 360 bumps.
``scripts/bump_sources.py`` writes the feed points of the sign-off from the
database (``make top-bump-sources``), and ``make top-ir-estimate`` estimates
the drop on a top database with OpenROAD's solver, each slice at 115.3 mW
and 50 mW over the top's cells. On the floorplan of run T13g (a die
227.88 um tall, 280 bumps) it gave 1.27% at the slices' pins and 0.37% at
the top's cells, and the same on a die 21.6 um taller.

Static IR drop is limited to 3% of the supply in total, divided between the
levels because their drops add. The shares are listed in the table below, at
the typical corner (0.70 V), at which the drop is analysed.

=====  ======  ========  ====================================================
Level  Share   Drop      Load
=====  ======  ========  ====================================================
slice  1.0%    7 mV      cells, and 10 macros at 3 mW each (4.3 mA each)
top    2.0%    14 mV     cells, and eight slices drawn through their M6 pins
=====  ======  ========  ====================================================

The macro power is an estimate, because the macros have no power model.

12 Threshold voltages
=====================

Synthesis maps to LVT, RVT and SLVT cells. LVT is named first, which makes
the flops and clock buffers LVT. SLVT cells must take at most 35% of the cells
of each level. The share is counted by the project's own script on each
level's placed and final databases, because the sign-off command does not
measure it.

13 Throughput
=============

13.1 Credit loop
----------------

The credit of an input-queue entry returns to the top four cycles after the
request that used it was sent. The loop is listed in the table below, for a
request sent in cycle 2.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
2      request sent from the head register, credit taken, input queue
       written
3      S1
4      S2, entry released at the end of the cycle
5      ``tx_req_credit`` high, credit counter and credit-available bit
       updated at the end of the cycle
6      the credit is available to the next request
=====  ==================================================================

A loop of four cycles needs four entries to keep one request a cycle flowing
into one slice, which is the input-queue depth of the interface. This is why
one queue pair can take a whole port.

Any register added to the loop must grow the input queue and the credits by
one entry for each cycle that it adds. The ingress register stands in front of
the queue and the credit counters stay beside the queue at the middle, so the
loop keeps four cycles and no credit pulse runs more than 0.75 mm (section
5.1). The cost of the ingress register falls on the ingress loop instead
(section 13.4).

13.2 Reorder buffer
-------------------

A read takes its reorder-buffer entry when it is accepted in cycle 0, and the
entry is freed when its response enters the output register at the end of
cycle 6. The registered count then lets a read in cycle 7 take the entry, so
an entry is reused after seven cycles. A read in every cycle holds at most
seven entries, and the eighth absorbs one cycle of delay at the head without a
stall at the port. Freeing the entry when it leaves the output register would
make the reuse distance eight and leave no margin.

13.3 Output queue
-----------------

A read hit in S2 in cycle 4 is announced and can be picked in that cycle. It
enters the output queue at the end of cycle 4, its grant copy pops it at the
end of cycle 5, and it counts in the occupancy for that one cycle. S2 judges
the queue by its registered occupancy and counts a head granted in the same
cycle as held. A read hit in every cycle to one slice therefore sees one entry
in use, and two entries are spare. When slices contend for the return chain,
the oldest response of the half goes first, a slice's queue fills, its read
hits replay and cancel their announces, and a fill answer waits in its MSHR
with its engine's S1 held, so no response is lost.

13.4 Ingress loop
-----------------

The ingress's count of requests not yet sent rises at the accept and falls
when the queue's send report reaches the engine's end. The loop is listed in
the table below, for a request accepted in cycle 0 that finds the queue empty
and its slice with a credit.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      accepted, count raised at the end of the cycle
1      ingress register into the queue's head register
2      sent to the slice, send report registered at the middle
3      report runs to the engine's end, count lowered at the end of the
       cycle
4      the place is free for ready
=====  ==================================================================

Each request is counted for three cycles, so one accept in every cycle keeps
three in the count, and ready needs a limit of four. When the slices stop
taking requests, the ingress register drains into the queue and all four
counted requests wait there, which sets the queue at four requests, its head
register included. A queue of three, as before the ingress register, would
accept only three requests in every four cycles of a one-queue-pair stream.

13.5 Port rate
--------------

With these four loops closed, each port accepts a request in every cycle
when its requests hit and do not collide, one queue pair included, which is
the rate of Ifakara-QPC interface, section 5. The sustained workload run of
the testbench (``+test=workload``) measures it as ``lookups_gps`` for the
worse engine.

14 Main sizes and margins
=========================

The registers of a slice follow from the microarchitecture and are counted in
the table below.

=====================================  =======
Registers                              Flops
=====================================  =======
input queues (2 x 4 x 316)             2,528
write buffers (2 x 4 x 295)            2,360
output queues (2 x 3 x 259)            1,554
MSHRs with their messages              1,210
message head and fill input register   571
payload stages                         1,088
S1 to S2, pointers, counts, control    135
total                                  9,446
=====================================  =======

As scan flops of 0.36 um2 they take 3,440 um2. About 12,300 gates and
buffers at an average of 0.08 um2, and 276 clock gates, bring the slice to
about 22,000 cells and 4,500 um2. ``WRITE_BUFFER_DEPTH`` moves the size
most, by 590 flops and 64 clock gates an entry across both banks.

The top holds about 9,400 flops, of which the reorder buffers take 4,600,
the request queues 1,900 and the return registers 1,040. Its logic is
dominated by the spine. A trial mapping of the top's RTL onto the kit's RVT
cells, with the slices as black boxes and without repeaters or timing repair,
gives 28,200 cells. The return arbiters of section 5.3 have since grown by about
780 cells each, 3,100 in all, measured by mapping one arbiter alone. The taps take 6,500 of them, one AND-OR cell for each bit
of each chain at each slice, and the second write port of the reorder buffers
takes 4,100. The same mapping gives 16,500 cells for the previous top, with
one return arbiter for each engine and the grant registers at the middle.

The repeaters are counted by length at one every 200 um, as listed in the
table below. Before the change the request buses ran 1.3 mm and the return
and fill paths ran as stars to the middle. Now the request runs 0.7 mm into
the queue and 1.4 mm out of it, and the return and fill paths run as chains,
with the far return registers 0.7 mm from the reorder buffers. Run T2 placed
12,611 repeaters where this count gives 19,140 for its spine, and the same
ratio gives about 10,500 for the present spine.

=============  ======  =======
Paths          Before  Present
=============  ======  =======
request buses   4,110    6,620
return paths    9,050    5,390
fill messages   4,030    1,990
fill response   1,950    1,950
total          19,140   15,950
=============  ======  =======

This gives about 39,000 cells before timing repair and the clock tree. The
first estimate of 14,000 left out the spine. The present spine adds about
11,700 cells of logic and saves about 2,100 repeaters, so on the basis of run
T2 (56,055 cells) it would place about 65,600. The sign-off limit of 28,000
planned cells bounds the synthesised netlist at 1.5 times that, 42,000, which
the trial mapping meets. The placed count is more than twice the plan, and
the plan must be raised before release.

The main sizes and their margins are collected in the table below.

===============================  ===================  ========================
Item                             Size                 Margin
===============================  ===================  ========================
read-hit latency                 7 cycles             none (section 3.2)
credit loop                      4 cycles             none, one entry a cycle
request queue                    4 requests           none, one request a cycle
reorder-buffer reuse             7 cycles             one entry
output-queue occupancy           1 entry              two entries
slice core                       about 157 x 90 um    52% utilisation at start
macro channel                    12 um, 308 nets      about 580 vertical tracks
south pins of a data column      400                  about 470 slots
payload over the macro row       450 bits             525 M6 tracks less straps
spine (quarter cut)              2,343 wires          72% of free M4 and M6
top channels                     12 um                at the limit of 12 um
static IR drop                   slice 1.0%, top 2%   3% in total
SLVT share                       at most 35%          counted on each database
===============================  ===================  ========================

15 Verification
===============

The self-checking testbench (``qpc_top_tb``) drives the block at its ports and
checks it against a reference model of the cache, written from Ifakara-QPC
interface by an author other than the RTL's. The slices are tested where they
stand in the top. The runs are listed in the table below.

=======================================  ====================================
Run                                      Covers
=======================================  ====================================
``+test=workload``                       one queue pair on each engine in
                                         every cycle, ``lookups_gps`` and
                                         ``hit_latency_cycles``, activity
                                         for power
``+test=random`` (seeds 1 to 3)          mixed traffic with misses,
                                         evictions and conflicts, then read
                                         hits at random gaps that meet in
                                         S1, conflict stall
``+test=collide``                        the one-cycle cases of the
                                         interface, forwarding, write
                                         stream, conflict stall, held
                                         requests in every slice, return
                                         order behind a held read from
                                         every slice and sequence tag,
                                         fill answers in a return
                                         backlog, cancelled announces
``+test=miss``                           misses, fills, evictions, replays
                                         and fill-link credits
``+test=apb``                            register map, reset values, errors,
                                         snapshot
``+test=reset_core``, ``reset_apb``,     each reset alone in mid-traffic,
``reset_both``                           both together, at the minimum
                                         length and from a random start
=======================================  ====================================

Every run also checks that ``pl_out_*`` follows ``pl_in_*`` by the eight
stages of the payload bus. Every run times the reads that the reference
model sees meet a request of the other engine in S1 (one slice and bank,
another line) together with the reads of the same engine that follow them,
as long as the model expects each to hit with no other cause of delay. No
response of such a group may return more than one cycle later than the hit
latency and the response order allow, and ``conflict_stall_cycles`` is the
largest lateness of a run. Four Murphi models (``make model``) check the
fill-link messages, the slice pipeline cycle by cycle, the return path from
the announce to the reorder buffer, and the delay that a held read causes. A four-state
simulation in Icarus (``make check-reset``) checks that no control output is
unknown after reset. SymbiYosys proves the return arbiter equal at its ports, in every cycle,
to the version before its late inputs were moved to the end, which is kept
as a test input (``make check-arbiter-equiv``). The proof is unbounded
(PDR) for both head-copy depths, from any power-up state shared by both
versions and with every input free in every cycle.
