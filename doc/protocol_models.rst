.. ===========================================================================
.. protocol_models.rst : Murphi models of the fill link and slice pipeline
.. ===========================================================================

==============================
Ifakara-QPC protocol models
==============================

1 Models
========

Two Murphi models check the ordering and replay rules of Ifakara-QPC. The
fill link model follows whole messages between two slices, the top and the
CFU. The slice pipeline model follows one slice cycle by cycle, with the top's
ingress, output grants and reorder buffers and a CFU around it. Both are
checked with rumur, an explicit-state model checker. ``make model`` builds each
model with rumur, compiles the verifier with ``gcc -std=gnu11 -O2 -mcx16``,
runs it on four threads, and fails on any failed assertion, invariant or
liveness property and on a deadlock. Build output and logs go to
``build/model``.

The sources are listed in this table.

=============================  =============================================
File                           Content
=============================  =============================================
model/murphi/fill_link.m       fill link messages, credits and CFU
model/murphi/slice_pipeline.m  one slice, cycle by cycle, with top and CFU
mk/model.mk                    the ``model`` target and its five runs
=============================  =============================================

1.1 Fill link model
-------------------

Each of the two slices has one line slot at one bank and index, shared by two
queue pairs with different tags, so the two evict each other. A request is
taken whole in S2. It hits, misses into its engine's MSHR, or replays. A
replay leaves the state as it was, so the rule is simply not enabled then. A
miss forms the eviction of a dirty victim and then the fill request. Each
slice has one message head register, loaded with the eviction before the
fill request.

The top grants any slice with a valid head while it holds a request credit,
and the message joins the tail of the CFU buffer. The CFU serves its buffer in
order. It merges the dirty fields of an eviction into its copy, notes a fill
request as pending, and returns one request credit per message. It answers
pending fills in any order while it holds a response credit. It may also send
a response for a queue pair that shares the slot's bank and index but is never
requested. The top passes each response to its slice, where it fills the
waiting MSHR of that queue pair or is dropped, and the top returns the
response credit.

The sizes of the fill link model are listed in this table.

==========================  ==================  ==================
Item                        Model               Design
==========================  ==================  ==================
Slices                      2                   8
Line slots per slice        1                   256
Queue pairs per line slot   2, and 1 never      any
                            requested
Fields per line             2                   8
MSHRs per slice             2                   2
Request credits             2                   8
Response credits            2                   4
==========================  ==================  ==================

1.2 Slice pipeline model
------------------------

The slice pipeline model holds one slice with the logic of the slice
microarchitecture (Ifakara-QPC specification, section 4). Each engine has an
input queue and an S1 candidate. S1 holds a candidate in the fill cycle of
its bank and while its engine's MSHR is in ``ANSWER``. Bank and field
conflicts between the engines are decided with the conflict history. S2
classifies a request as a read hit, write hit, miss or replay, with all five
replay causes. Each bank has a write buffer with coalescing, oldest-first
drains, the drain wait and forwarding. Each engine has an MSHR with the states
``IDLE``, ``WAIT_FILL`` and ``ANSWER``. The slice also has the message head,
the registered fill response, the fill cycle and the output queues.

Each macro word holds tag, valid, dirty and data. A word that is read and
written on one edge is marked, and S2 fails when it uses such a word. The top
sends requests, grants the output queues in any cycle, and retires
responses through a reorder buffer per engine. The CFU serves a message when
it is granted and answers a pending fill in any later cycle.

The queue pairs of the model map to the slice as this table shows.

==========  ======  =====  ====================================================
Queue pair  Bank    Index  Requests
==========  ======  =====  ====================================================
A           0       0      read, write of the own field, write of both fields
B           0       0      read
C           1 or 0  1      read, write of the own field
==========  ======  =====  ====================================================

C sits in bank 1 in the two-bank runs and in bank 0 in the one-bank runs. The
field owner is fixed with field 0 owned by tx and field 1 owned by rx, so
field conflicts are won by either engine. A run starts after the tag clear,
either with every line invalid or with A and C resident and clean.

The sizes of the slice pipeline model are listed in this table.

==========================  ==================  ==================
Item                        Model               Design
==========================  ==================  ==================
Input queue per engine      2                   4
Output queue per engine     2                   3
Write buffer per bank       2                   4 (legal 2 to 8)
Reorder buffer per engine   4                   8
MSHRs per engine            1                   1
Line slots                  2                   256
Fields per line             2                   8
Requests per run            4 (safety), 3       unbounded
                            (liveness)
==========================  ==================  ==================

The slice model is run in four configurations, listed in this table.

====================  =====  ========  ===============================
Run                   Banks  Requests  Checks
====================  =====  ========  ===============================
slice_one_bank        1      4         safety
slice_two_bank        2      4         safety
slice_one_bank_live   1      3         safety and liveness
slice_two_bank_live   2      3         safety and liveness
====================  =====  ========  ===============================

2 Properties
============

2.1 Reference data
------------------

Both models keep the expected value of every field of every queue pair. The
value changes when a write takes effect, which is at the end of S2 for a write
hit and in the fill cycle for a parked write. The ordering rules of
Ifakara-QPC interface, section 4, put the effect of a request at its pass
through S1, and S2 keeps that order one cycle later. Reads in S2 are compared
before the writes of the same cycle take effect, which is the read-beside-write
rule of the same section.

In the fill link model a field holds version 0 or 1. Every write stores 0
except one write at a time, which stores 1. Control never depends on data, so
a read of the wrong write fails in the run in which that write is the marked
one. In the slice model a write of A stores a version that names its engine
and its ordinal, so every value of A traces back to exactly one write. Writes
of C store 0 and only load the buffer and the bank.

2.2 Checks
----------

The checks of both models are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Property
     - Model
     - Checked as
   * - Credits in range
     - fill link
     - credits plus messages in flight equal the maximum, and a returned
       credit never exceeds it
   * - Ownership
     - both
     - at most one MSHR waits on a line, at most one fill request or response
       of a queue pair is in flight, and the CFU fails on a second fill
       request of a line and on an eviction of a line with a fill pending
   * - Message order
     - both
     - the CFU fails when it serves a fill request of a queue pair whose
       eviction is still upstream, or a fill request ahead of the eviction of
       its own miss
   * - Unexpected messages
     - both
     - a fill response ahead of its request, a response matching two MSHRs, a
       grant of an empty queue, a response for a tag that is not waiting, and
       an overrun of any queue or buffer are errors
   * - Read data
     - both
     - every read hit and every parked read returns the expected line
   * - Fill data
     - both
     - every fill returns the expected line
   * - Lost writes
     - both
     - after an eviction is merged, the CFU copy equals the expected line, and
       the CFU copy of a clean victim equals it too
   * - Macro edge rule
     - slice
     - S2 never uses a macro word read on the edge on which it was written
   * - Program order
     - slice
     - S2 always holds the oldest entry of its engine, and no request passes a
       parked request of its own engine to the same queue pair
   * - Responses
     - slice
     - one push into an output queue per cycle, each tag answered once, and
       none lost (by liveness)
   * - Buffer residency
     - slice
     - every write buffer entry belongs to the valid line resident at its
       bank and index, with no MSHR waiting there
   * - S1 rules
     - slice
     - two lines of one bank are never in S2 together, and two writes of one
       field are never merged
   * - No deadlock
     - both
     - from every state, a state with no request outstanding and every queue,
       buffer and register empty can be reached (the fill link model also
       uses the stuttering deadlock check of rumur)

3 Decisions in the models
=========================

3.1 Fill link model
-------------------

The fill link model rests on these readings:

* A request is taken whole in S2, and the victim slot counts as invalid from
  the miss until the fill, because no request completes at that index in
  between.
* The two engines are symmetric. With one index per slice only one MSHR of a
  slice can wait at a time, so the transmit-first load of the head never
  decides anything.
* The top's round-robin arbiter is replaced by a grant of any slice in any
  order, which covers every round-robin schedule.
* A credit returns in the step in which its message is served or its response
  passed on. A later credit only delays a grant, and the free choice of the
  arbiter covers that delay.
* The CFU reads its copy when it sends a response. Nothing can change that
  copy between the fill request and its response, and the eviction check
  fails if something does.
* The CFU sends unsolicited responses only for a queue pair that is never
  requested (section 5.3).

3.2 Slice pipeline model
------------------------

The slice pipeline model rests on these readings of the slice
microarchitecture:

* The drain of a bank waits for any S1 candidate at the entry's index,
  proceeding or not. A wait on proceeding candidates alone would close a loop,
  because a candidate proceeds unless its S2 request replays. A write replays
  when it finds no buffer entry, and the buffer entry depends on whether the
  oldest entry drains.
* Only the oldest entry of a bank may drain. While it waits, the bank does
  not drain.
* A write coalesces into the entry of its bank and index unless that entry
  drains in the same cycle. A free entry is one that is free at the start of
  the cycle. Forwarding and coalescing match bank and index alone, as in
  Ifakara-QPC specification, section 4.5.
* The message head is loaded from MSHR state as registered at the start of
  the cycle, so a new MSHR's messages leave from the next cycle.
* A fill holds the S1 candidates of its bank only when it matches an MSHR.
* "Held by a conflict in the previous cycle" is kept per engine.
* The output queue room for an answer is the registered occupancy, as for a
  read hit.
* The victim's macro word counts as unknown from the miss until its fill,
  which holds nothing back, because every request at that index replays.
* The top may send into a freed input-queue entry one cycle earlier than its
  credit allows, and may pop an output queue one cycle earlier than its grant
  register allows. Both only add schedules to the real ones.
* The top grants every message that the slice announces. Credit stalls on the
  link are covered by the fill link model.
* Sequence tags are kept relative to the head of the reorder buffer, which
  removes states that differ only in the absolute tag.
* The inputs of a cycle are picked in one rule and applied by the clock rule
  in the next, so every cycle has an intermediate state. The state counts in
  section 5.1 include those states.

4 What the small sizes leave out
================================

The fill link model has one index per slice, so two MSHRs of one slice never
wait on the link at once. It has two credits on each side and leaves out the
top's pipeline registers and the slice's announce and grant timing.

The slice pipeline model stops after four requests, or three when liveness
is checked. Its input queue, output queue, write buffer and reorder buffer
are smaller than the design's. The output queue has two entries because its
logic does not depend on the depth, and two entries are full after three
reads. Stray fill responses and credit stalls on the fill link are left to the
fill link model. The tag clear after reset, the resets themselves and a
change of ``FIELD_OWNER`` are not modelled.

Both models have two fields, so merges of eight fields are covered only in
the form of two. Neither holds the counters, the payload bus, the APB side,
the clock crossings or scan.

5 Results
=========

5.1 Run figures
---------------

The runs of ``make model`` gave the figures in this table on four threads.
Seconds are the verifier's own time, without rumur and gcc, and vary by about
a quarter with the load of the machine. The whole target took 6 min 40 s with
compilation. The rows marked "dec." are the slice model with ``ANSWER_FIX``
set to 0, which is the decided microarchitecture without the fix of section
5.2.

=========================  ==========  ===========  =======  ==================
Run                        States      Rules fired  Seconds  Result
=========================  ==========  ===========  =======  ==================
fill_link                  1,131,339   4,781,316    104      pass
slice_one_bank             3,990,382   6,843,161    51       pass
slice_two_bank             3,484,524   5,970,338    40       pass
slice_one_bank_live        276,164     417,131      25       pass
slice_two_bank_live        251,166     378,858      22       pass
slice_one_bank, dec.       3,990,382   6,843,161    42       pass
slice_one_bank_live, dec.  276,164     417,131      20       pass
slice_two_bank, dec.       516,292     709,604      4        fails (5.2)
=========================  ==========  ===========  =======  ==================

To show that the checks can fail, each rule in the next table was removed from
a copy of the slice model, and both safety runs were repeated. Every removal
failed in both bank configurations.

==========================================  ===================================
Rule removed                                First check to fail
==========================================  ===================================
drain waits for an S1 candidate             macro edge rule
S1 held in the fill cycle                   macro edge rule
forwarding to an S2 read                    read data
buffer lanes in the eviction                lost writes
stored dirty bits in the eviction           lost writes
S1 held while the MSHR is in ``ANSWER``     one push per cycle
no coalescing into a draining entry         read data
one allocation when both engines miss       one MSHR per line
replay on a waiting MSHR                    one MSHR per line
replay on a full output queue               output queue index range
room check before an answer                 output queue index range
victim entries dropped at the eviction      buffer residency
==========================================  ===================================

5.2 Two pushes into one output queue
------------------------------------

The slice model finds a fault of the decided microarchitecture with two banks.
Ifakara-QPC specification, section 4.7, states that after the fill of a parked
read the engine's S2 is empty when the answer is pushed. The fill cycle holds
only the S1 candidates of the filled bank. A candidate of the same engine in
the other bank passes S1 in the fill cycle and reaches S2 as a read hit in
the cycle in which the answer is pushed. Both then enter the output queue in
one cycle, which has one write port, so one response is lost.

The shortest trace is listed in this table. A and C start resident and clean.
Cycle numbers count the cycles in which the slice input queue is written, one
cycle after acceptance at the engine port.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      rx read of B (bank 0, index 0) is written into the input queue
2      S2 misses, rx MSHR takes B, victim A is clean and dropped
5      the fill request for B leaves the slice
6      the CFU's response for B reaches the slice input, and rx read of C
       (bank 1) is written into the input queue
7      fill cycle of B in bank 0, rx read of C passes S1 in bank 1, and the
       MSHR moves to ``ANSWER``
8      rx read of C hits in S2 and is pushed, and the answer for B is pushed
       in the same cycle
=====  ======================================================================

The smallest fix holds, in the fill cycle, the S1 candidate of the engine
whose parked read the fill answers, whatever its bank. The fill match already
feeds the S1 hold of the filled bank, so the fix adds one term to that hold
and costs that engine one S1 cycle per answered read. It is ``ANSWER_FIX`` 1
and the setting of every run in ``make model``. A second fix lets the answer
wait in ``ANSWER`` for a cycle without an S2 push of its engine
(``ANSWER_FIX`` 2). It also passes every run but puts the S2 hit into the
answer's push decision. With one bank the decided design passes.

5.3 Unsolicited fill responses
------------------------------

Ifakara-QPC interface, section 2.4, drops a response whose queue-pair number
matches no outstanding fill. The fill link model shows that this protects a
slice only when no MSHR of that slice waits for that queue pair. When the
CFU is allowed to send a response for a requested queue pair, the model fails
in a few steps. A write of queue pair 0 misses and its fill request enters the
CFU buffer. The CFU sends an unsolicited response for queue pair 0 before it
serves that request, and the slice takes it as the fill. A miss on queue pair
1 then evicts the written line, and the CFU serves the original fill request
of queue pair 0 while that eviction is still upstream. Its response would
return the line without the write. The slice's rule that an MSHR accepts a
fill only after its fill request has left the slice narrows this window but
does not close it.

The CFU must therefore answer each fill request exactly once, after it has
taken that request, and send no other response. The shipped model sends
unsolicited responses only for a queue pair that is never requested, and the
slice drops them by tag.

5.4 Faults of the models
------------------------

Two faults of the slice model itself were found and fixed while it was
written, and neither bears on the design. The request decoder was evaluated
for an empty request slot, and the queue shift read undefined entries
beyond the queue count.

6 Test cases
============

Each counterexample above, and the shortest trace of each removed rule in
section 5.1, gives a directed test for the testbench. The tests are listed in
the next table. Cycles count the cycles in which a request is written into
the slice input queue, one cycle after its acceptance at the engine port. "A
and C resident" means both were read once and filled before the sequence,
with A and B on one bank and index of one slice and C on another index of
that slice. Each test is also run with the engines swapped.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Name
     - Sequence
     - Expected outcome
   * - answer_beside_hit
     - A and C resident, C in the other bank. Cycle 0 rx read of B. The
       CFU returns B's fill at the slice input in the cycle in which rx read
       of C is written into the input queue (cycle 6 or later).
     - rx returns B then C, each with its own data, and no response is
       lost or repeated
   * - unsolicited_response
     - tx read of A misses. Before the CFU answers it, the CFU sends a
       response for a queue pair on the same slice, bank and index with
       another tag that was never requested. Then the CFU answers A.
     - the stray response is dropped and its response credit returned, and
       the read returns A's CFU data
   * - drain_beside_read
     - A resident. Cycle 0 rx write of A, cycle 2 rx read of A.
     - the read returns the write, and no macro word is read on the edge
       on which it is written
   * - fill_beside_read
     - A not resident. Cycle 0 rx read of A. A's fill reaches the slice
       input in cycle 6, together with a second rx read of A.
     - both reads return A's CFU data, and no macro word is read on the
       edge on which it is written
   * - write_then_read
     - A resident. Cycle 0 rx write of A, cycle 1 rx read of A.
     - the read returns the write (forwarded)
   * - write_then_evict
     - A resident. Cycle 0 rx write of A, cycle 1 rx read of B, then a read
       of A.
     - the eviction of A carries the write with its field dirty, and the
       last read returns the write
   * - drained_then_evict
     - A resident. Cycle 0 rx write of A, cycle 3 rx read of B, then a read
       of A.
     - the eviction of A carries the drained write, and the last read
       returns it
   * - write_during_drain
     - A resident. Cycles 0 and 1 rx writes of A to one field, cycle 3 rx
       read of A.
     - the read returns the second write
   * - both_miss_one_line
     - A not resident. Cycle 0 tx read of A and rx read of A.
     - one fill request for A, and both reads return A's CFU data
   * - miss_behind_miss
     - A not resident. Cycle 0 rx read of A, cycle 1 tx read of A.
     - one fill request for A, and the tx read replays until the fill and
       returns A's data
   * - output_queue_full
     - A resident. Grants of rx are withheld at the slice. Reads of A on rx
       in cycles 0, 2, 3 and 4 (the model reaches this with three reads
       against its depth of two).
     - the read that finds the queue full replays, and all reads return in
       order once grants resume
   * - answer_waits_for_room
     - A and C resident. Grants of rx are withheld at the slice. Cycle 0 rx
       read of B, then three rx reads of C before B's fill returns.
     - the answer for B waits in ``ANSWER`` with S1 held, and every read
       returns in acceptance order once grants resume

7 Running the models
====================

``make model`` runs the five runs of section 5.1 one after another. Each
slice run is the slice model with some constants replaced by ``sed``. The
constants are ``SECOND_BANK``, ``TOTAL`` (requests per run), ``LIVE_CHECK``
and ``ANSWER_FIX``. A failing run prints the first line of its error and
leaves its full trace in ``build/model/<run>.log``. The verifier exits with a
non-zero status on every error. ``make model-clean`` removes the build
directory.
