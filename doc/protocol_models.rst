.. ===========================================================================
.. protocol_models.rst : Murphi models of the fill link, slice and returns
.. ===========================================================================

==============================
Ifakara-QPC protocol models
==============================

1 Models
========

Four Murphi models check the ordering, replay and return rules of
Ifakara-QPC. The fill link model follows whole messages between two slices,
the top and the CFU. The slice pipeline model follows one slice cycle by
cycle, with the top's ingress, output grants and reorder buffers and a CFU
around it. The return path model follows two slices of one half row and their
return arbiter cycle by cycle, from the announce in S2 to the reorder buffer.
The return delay model runs the return path twice side by side, once with one
read held for an extra cycle, and compares the two.

All four are checked with rumur, an explicit-state model checker. ``make
model`` builds each model with rumur, compiles the verifier with ``gcc
-std=gnu11 -O2 -mcx16``, runs it on four threads, and fails on any failed
assertion, invariant or liveness property and on a deadlock. ``make
model-bad`` builds variants with a rule removed or replaced. Each runs on one
thread, so that its trace is the shortest one, and the target fails unless
every variant stops with its expected error. Build output and logs go to
``build/model``.

The sources are listed in this table.

=============================  =============================================
File                           Content
=============================  =============================================
model/murphi/fill_link.m       fill link messages, credits and CFU
model/murphi/slice_pipeline.m  one slice, cycle by cycle, with top and CFU
model/murphi/return_path.m     two slices of a half row, announce to reorder
                               buffer
model/murphi/return_delay.m    two copies of the return path, one with an
                               extra hold
mk/model.mk                    the ``model`` and ``model-bad`` targets and
                               their runs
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
drains, the drain wait, the drain-first flag and forwarding. Each engine has
an MSHR with the states ``IDLE``, ``WAIT_FILL`` and ``ANSWER``. The slice
also has the message head, the registered fill response, the fill cycle and
the output queues.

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
D           0       2      read, write of the own field
==========  ======  =====  ====================================================

C sits in bank 1 in the two-bank runs and in bank 0 in the one-bank runs. D
is present only in the stream run. The field owner is fixed with field 0
owned by tx and field 1 owned by rx, so field conflicts are won by either
engine. A run starts after the tag clear, either with every line invalid or
with A, C and D resident and clean.

The sizes of the slice pipeline model are listed in this table.

==========================  ==================  ==================
Item                        Model               Design
==========================  ==================  ==================
Input queue per engine      2 (3 in the stream  4
                            run)
Output queue per engine     2                   3
Write buffer per bank       2                   4 (legal 2 to 8)
Reorder buffer per engine   4                   8
MSHRs per engine            1                   1
Line slots                  2 (3 in the stream  256
                            run)
Fields per line             2                   8
Requests per run            4 (safety), 3       unbounded
                            (liveness), 3 of
                            rx (stream)
==========================  ==================  ==================

The slice model is run in five configurations, listed in this table.

====================  =====  ==============  ===============================
Run                   Banks  Requests        Checks
====================  =====  ==============  ===============================
slice_one_bank        1      4               safety
slice_two_bank        2      4               safety
slice_one_bank_live   1      3               safety and liveness
slice_two_bank_live   2      3               safety and liveness
slice_stream          1      3 of rx, tx     safety and liveness of rx
                             without end
====================  =====  ==============  ===============================

In the stream run, tx sends a write of its own field of A in every cycle in
which its input queue has room, and never stops. Its S1 candidate therefore
sits at the bank and index of A in every cycle. Rx sends three requests of
its choice, and the liveness property counts the work of rx alone, because
the stream never leaves the pipeline empty. The input queue has three entries
in this run. With two, an entry that S2 frees is written again only at the
end of the next cycle, so the stream's candidate is absent in every other
cycle and the head drains in those cycles.

1.3 Return path model
---------------------

The return path model holds two slices of one half row, one engine, the
half row's return arbiter for that engine and the engine's reorder buffer.
It follows the return path of revision 1 (Ifakara-QPC specification,
sections 4.7 and 5.3). Each slice has an input queue, S1, S2, one MSHR and an
output queue of three entries. The model chooses whether a read in S2 hits,
misses or replays. A hit that finds the output queue full replays, and so
does a miss while the MSHR is busy. The fill of a waiting MSHR arrives in any
later cycle and moves it to ``ANSWER``, and the answer is pushed in a cycle
with S2 empty and room in the queue. S1 is held in the fill cycle and while
the MSHR is in ``ANSWER``. A hold input stands for a conflict with the other
engine or a fill of the candidate's bank.

The announce flop of a slice is loaded with the S2 valid and the read's
sequence tag, and with the answer's tag in the cycle of its push. The cancel
flop is loaded when the read in S2 does not push. The arbiter keeps the tags
of each slice that are announced and not picked, picks the oldest by its
distance from the reorder-buffer head, and writes the pick into the slice's
grant copy. In the next cycle the grant pops the head of the output queue if
it is full. The chain carries the head's valid bit, the return register loads
only a valid chain, and the reorder buffer takes the register in the cycle
after. The reorder buffer retires one response a cycle in tag order.

The sizes of the return path model are listed in this table.

===========================  ==================  ==================
Item                         Model               Design
===========================  ==================  ==================
Slices of a half row         2                   4
Engines                      1                   2
Input queue per engine       2                   4
Output queue per engine      3                   3
Arbiter tags per slice       4                   4
MSHRs per engine             1                   1
Sequence tags                4, 6 or 8           8
Reads per run                5, 7 or 9           unbounded
===========================  ==================  ==================

The tags are absolute and wrap, so the run with four tags and five reads
takes the pick across the wrap. The arbiter picks from the tags that the
cancel of the cycle leaves, as the specification states. A pick that leaves
out a slice whose cancel arrives was the first choice and fails the return
delay model (section 5.6). The model is run in three configurations, listed
in this table.

=============================  ====  =====  ======  ===================
Run                            Tags  Reads  Misses  Checks
=============================  ====  =====  ======  ===================
return_path                    4     5      yes     safety and liveness
return_path_wide               6     7      yes     safety
return_path_deep               8     9      no      safety and liveness
=============================  ====  =====  ======  ===================

Only the run with eight tags fills all four arbiter tags of a slice. With
misses, eight tags and nine reads took 18 minutes, so that run leaves misses
out.

1.4 Return delay model
----------------------

The return delay model checks that a read held one cycle in S1 delays the
later responses of its engine by at most one cycle (Ifakara-QPC
specification, section 5.3). It holds two copies of the return path of one
engine and two slices, clocked together and given the same reads in the same
cycles. Copy 1 holds one S1 candidate of its choice for one cycle, once in a
run, and copy 0 does not. Every read hits. A read may be sent with a stall,
which holds it once in S1, or with a replay, which sends it back once from
S2, and both copies apply them. The copies therefore differ only by the
extra hold and what follows from it. The model has no MSHR, its tags do not
wrap, and its input queues are deep enough that no read waits for a credit.
The run ``return_delay`` sends seven reads.

2 Properties
============

2.1 Reference data
------------------

The fill link and slice models keep the expected value of every field of every
queue pair. The value changes when a write takes effect, which is at the end
of S2 for a write hit and in the fill cycle for a parked write. The ordering
rules of Ifakara-QPC interface, section 4, put the effect of a request at its
pass through S1, and S2 keeps that order one cycle later. Reads in S2 are
compared before the writes of the same cycle take effect, which is the
read-beside-write rule of the same section.

In the fill link model a field holds version 0 or 1. Every write stores 0
except one write at a time, which stores 1. Control never depends on data, so
a read of the wrong write fails in the run in which that write is the marked
one. In the slice model a write of A stores a version that names its engine
and its ordinal, so every value of A traces back to exactly one write. Writes
of C store 0 and only load the buffer and the bank.

The return models carry no data. A response is known by its sequence tag,
which the checks follow from the input queue to the reorder buffer.

2.2 Checks
----------

The checks of the four models are listed in this table.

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
     - fill link, slice
     - at most one MSHR waits on a line, at most one fill request or response
       of a queue pair is in flight, and the CFU fails on a second fill
       request of a line and on an eviction of a line with a fill pending
   * - Message order
     - fill link, slice
     - the CFU fails when it serves a fill request of a queue pair whose
       eviction is still upstream, or a fill request ahead of the eviction of
       its own miss
   * - Unexpected messages
     - fill link, slice
     - a fill response ahead of its request, a response matching two MSHRs, a
       grant of an empty queue, a response for a tag that is not waiting, and
       an overrun of any queue or buffer are errors
   * - Read data
     - fill link, slice
     - every read hit and every parked read returns the expected line
   * - Fill data
     - fill link, slice
     - every fill returns the expected line
   * - Lost writes
     - fill link, slice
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
   * - Arbiter count
     - return
     - at every cycle boundary, the tags that the arbiter holds for a slice,
       less an announce whose cancel is still to arrive, equal the announced
       responses in the slice's output queue that no grant will pop
   * - Grants
     - return
     - a grant pops only an announced response, and only the one it was
       picked for. A grant that finds the queue empty belongs to an announce
       picked in its own cycle and cancelled
   * - Cancels
     - return
     - a cancel removes the latest tag of its slice, which must be the
       cancelled read's, or belongs to an announce picked in its own cycle.
       The count never falls below zero or above four
   * - Chain valid
     - return
     - the return register never loads an empty chain
   * - Announces
     - return
     - a slice with a read in S2 announces that read, two slices never offer
       one tag, a fill answer's announce never meets a cancel, and a read
       hit and an answer are never pushed in one cycle
   * - Read answers
     - return
     - every waiting tag is held exactly once (input queue, MSHR, output
       queue or return register), the reorder buffer takes each response
       once, and every read is answered (by liveness)
   * - Held read
     - delay
     - after every cycle copy 1 has retired at least as many responses as
       copy 0 had one cycle earlier, and the copies are equal until the hold.
       In each copy a grant pops the response it was picked for and no
       response returns twice
   * - No deadlock
     - fill link, slice, return
     - from every state, a state with no request outstanding and every queue,
       buffer and register empty can be reached (the fill link model also
       uses the stuttering deadlock check of rumur). In the stream run, a
       state with no request of rx outstanding can be reached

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

* Only the oldest entry of a bank may drain. While it waits, the bank does
  not drain.
* Without the drain-first flag, the drain of a bank waits while a fill writes
  the bank and while any S1 candidate is at the entry's bank and index,
  proceeding or not. A wait on proceeding candidates alone would close a
  loop, because a candidate proceeds unless its S2 request replays. A write
  replays when it finds no buffer entry, and the buffer entry depends on
  whether the oldest entry drains.
* The drain-first flag is a register of each bank. It is set at the edge
  after a cycle in which the buffer is full and its oldest entry did not
  drain, and is clear after every other cycle. While it is set, the oldest
  entry drains unless a fill writes the bank, and every S1 candidate at the
  entry's bank and index is held, as if absent. A held candidate neither
  proceeds nor reads the macros, and it takes no part in the conflict between
  the engines. The flag and the oldest entry are both registered, so the
  drain and the hold close no loop through the S1 outcome.
* The model removes the entries of a victim from the buffer at once. The
  design leaves a hole that counts as in use until it reaches the head, so
  its buffer is full, and sets the flag, in some cycles in which the model's
  is not.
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
* The top grants only a queue that holds a response. A grant that finds the
  queue empty pops nothing and is covered by the return path model.

3.3 Return path model
---------------------

The return path model rests on these readings of revision 1:

* The announce flop is loaded on the edge on which the read enters S2, so the
  announce, the S2 outcome and a pick of that announce fall in one cycle. The
  cancel flop is loaded on the next edge with the S2 valid of a read that
  did not push.
* The outcome of a read in S2 is free. A replay stands for every cause
  outside the model, such as the other engine's MSHR on the line, and a
  miss can be chosen for any read.
* The fill of an MSHR can arrive in any cycle after the miss. The fill
  link's timing is left to the fill link model.
* S2 and the answer both see the output queue full when it holds three
  entries, the head under grant included.
* The arbiter's tag queue moves its head and tail as counters. When a
  variant pops and drops the same tag in one cycle, an announce added in
  that cycle is lost, as it would be with pointers.
* The pick measures age from the reorder-buffer head of the same cycle. The
  registered copy of the head in the specification is not modelled.
* The top sends at most one read a cycle, to a slice with room in its input
  queue and while the reorder buffer has a free tag. It may send into an
  entry one cycle after its release, a cycle earlier than the credit allows.
* The flag that marks a response as announced, the tag that a pick was made
  on and the flag that marks an announce as an answer are kept for the checks
  alone.
* The inputs of a cycle are chosen in the clock rule itself. Each slice
  takes one event (an S2 outcome with run, hold or fill for S1), and events
  that change nothing are not offered, so each next state is reached once.

3.4 Return delay model
----------------------

The return delay model rests on these readings:

* A stall or replay belongs to a read, not to a cycle. A conflict fixed to a
  cycle would meet a different read in each copy and delay copy 1 for
  reasons outside the return path.
* The delay is measured where responses leave the reorder buffer. Copy 1 may
  retire no later than one cycle behind copy 0 at every point of the run,
  which for in-order retirement is the same as every response being at
  most one cycle late.
* The state of each copy sits in arrays of its own at the top level of the
  model. Deeper records made rumur's C take minutes to compile.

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

The stream run has one streaming line (A), written by tx alone with writes
of its own field, and three requests of rx. It shows that those three
requests complete beside a stream without end, not that an endless sequence
of rx requests does. Streams of reads, streams of rx, a stream in the second
bank and two streams at once are left out. A stream of reads and writes of A
by tx, with rx as before, explored more than 14 million states and had not
finished its liveness proof after five minutes. The drain-first flag is set
only in slice_one_bank and the stream run. The two-bank runs have one index
per bank, and three requests do not fill a buffer behind a waiting head.

Both models have two fields, so merges of eight fields are covered only in
the form of two. Neither holds the counters, the payload bus, the APB side,
the clock crossings or scan.

The return path model has two slices of the four of a half row and one
engine. The other half row, its return register and the reorder buffer's
second port are left out, as are writes, the request queue, the ingress
register and the credit delay. Its age order uses the current head of the
reorder buffer. The specification lets the arbiter use a copy up to three
cycles old, which rests on the reuse distance of a tag through the front of
the pipeline, and the model's front is two cycles shorter than the design's.
The run with eight tags has no misses, and the runs with misses stop at seven
reads.

The return delay model has only hits, so a fill answer and its announce
never take part, and cancels come only from replays. Each read is stalled or
replayed at most once, and a run sends seven reads.

5 Results
=========

5.1 Run figures
---------------

The runs of ``make model`` gave the figures in this table on four threads.
Seconds are the verifier's own time, without rumur and gcc, and vary by about
a quarter with the load of the machine. The slice rows come from a run of the
whole target with the current models, on a machine shared with other jobs,
which took about 6 min 20 s with compilation. The fill link and return runs
were repeated in it with the states and rules fired listed here, and their
seconds are from an earlier run beside a detailed route on ten threads. The
return delay model's gcc step takes about 20 s. The rows marked "dec." are
the slice model with ``ANSWER_FIX`` set to 0, which is the decided
microarchitecture without the fix of section 5.2, run by hand with the
current model.

=============================  ==========  ===========  =======  ============
Run                            States      Rules fired  Seconds  Result
=============================  ==========  ===========  =======  ============
fill_link                      1,131,339   4,781,316    82       pass
slice_one_bank                 3,991,026   6,843,941    26       pass
slice_two_bank                 3,484,524   5,970,338    23       pass
slice_one_bank_live            276,164     417,131      12       pass
slice_two_bank_live            251,166     378,858      12       pass
slice_stream                   252,938     421,276      20       pass
return_path                    23,614      128,914      8        pass
return_path_wide               431,429     3,354,795    36       pass
return_path_deep               70,578      463,500      22       pass
return_delay                   7,935,289   23,700,449   159      pass
slice_one_bank, dec.           3,991,026   6,843,941    27       pass
slice_one_bank_live, dec.      276,164     417,131      13       pass
slice_two_bank, dec.           529,078     683,467      2        fails (5.2)
=============================  ==========  ===========  =======  ============

The return path runs with liveness spend most of their time on the liveness
proof. The run with four tags takes 2 s without it, and the liveness proof
at six tags took 315 s, which is why the wide runs check safety alone. The
return delay run needs about 700 MB. The stream run spends most of its time
on its liveness proof too, which runs on one thread. The count of a failing
run on four threads depends on which thread meets the error first.

``make model-bad`` gave the figures in the next table, on one thread each.
The stream row comes from a run of the whole target, which took 2 min 25 s
with compilation. The other variants gave the states and rules fired listed
here in that run, and their seconds are from an earlier run. Sections 5.5 to
5.7 give the traces.

=============================  ==========  ===========  =======  ==================================
Run                            States      Rules fired  Seconds  First error
=============================  ==========  ===========  =======  ==================================
slice_stream_no_drain_first    247,086     413,653      29       liveness property "pipeline
                                                                 drains" violated
return_path_naive              102         124          0        arbiter count below zero
return_path_naive_pick         2,066       4,576        0        arbiter count below zero
return_path_naive_cancel       102         124          0        arbiter count below zero
return_path_no_chain_valid     102         124          0        return register loaded an empty
                                                                 chain
return_delay_leave_out         1,510,292   4,007,638    105      held read delays the engine by at
                                                                 most one cycle
return_delay_round_robin       741,550     998,785      20       held read delays the engine by at
                                                                 most one cycle
=============================  ==========  ===========  =======  ==================================

The variants are listed in this table.

=============================  ===================================================
Run                            Change
=============================  ===================================================
slice_stream_no_drain_first    no drain-first flag, so the drain waits for every
                               S1 candidate at the oldest entry's bank and index
return_path_naive              the pick sees the count before the cancel, and
                               every cancel subtracts
return_path_naive_pick         the pick sees the count before the cancel
return_path_naive_cancel       every cancel subtracts
return_path_no_chain_valid     the return register's valid is the pick one cycle
                               late, as before revision 1
return_delay_leave_out         a slice whose cancel arrives is left out of the
                               pick
return_delay_round_robin       round-robin pick, with the count after the cancel
=============================  ===================================================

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

The hold of S1 candidates in a drain-first cycle was removed in the same way.
The stream run then fails the macro edge rule, while slice_one_bank passes
without the hold, so the hold is checked by the stream run alone.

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
beyond the queue count. The return path model had one fault of its own,
also without bearing on the design. Its check of a cancel read the answer
flag of an announce flop that held nothing.

5.5 Cancel beside a pick
------------------------

Ifakara-QPC design review, R22, found that a pick from the count before a
cancel leaves the arbiter's count wrong, and that a cancel that always
subtracts fails too. The return path model finds both faults, each alone and
together, and passes every run of section 5.1 with the rule of the
specification.

With every cancel subtracting, the shortest trace needs a single read. It is
listed in this table. Cycle 0 is the cycle in which the first read is written
into its slice's input queue.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      read 0 is written into the input queue of slice 0
1      read 0 passes S1
2      read 0 is in S2, is announced and is picked in its own cycle, since
       slice 0 has no tag waiting. It misses
3      slice 0 cancels read 0, and the cancel subtracts from a count of 0
=====  ======================================================================

The variant without the chain valid fails on the same reads in cycle 3. The
grant of read 0 finds the output queue empty, and the return register,
loaded from the pick, takes the empty chain.

With the pick from the count before the cancel, the shortest trace is the
case of R22 without the read Y behind X. It is listed in this table.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      read 0 is written into slice 0
1      read 1 is written into slice 1, and read 0 is held in S1 by a
       conflict
2      reads 0 and 1 pass S1
3      both are in S2 and announced. The arbiter picks read 0, the older, in
       its own cycle and queues read 1. Read 0 hits and read 1 misses
4      slice 1 cancels read 1. The pick still counts read 1 and takes slice
       1, and the pick and the cancel both remove read 1 from a count of 1
=====  ======================================================================

A copy of the model that stops the count at zero, run by hand, reaches the
case of R22 as written, with Y behind X. The tag queue's pointers move as
counters, so the count after the cycle of the cancel is 0, not the 1 that
R22 gives, and Y's tag is lost. When Y hits, the grant pops Y for a pick that
was made on the age of X. When Y misses as well, the arbiter count check
fails at the end of that cycle, and Y's own cancel would take the count below
zero. Under the rule of the specification the cancel removes X before the
pick, and Y, announced in the same cycle, is the only tag of slice 1.

5.6 Held read beside a cancel
-----------------------------

The return delay model finds that a pick that leaves out the cancelling
slice, the rule first chosen, does not meet the claim that a read held one
cycle delays the later responses of its engine by at most one cycle. A
cancel leaves its slice out of the pick
even when an older response of that slice waits. A hold in another slice can
move the pick of that older response into the cycle of the cancel, and the
response then waits one more cycle, two in all.

The shortest trace is listed in this table. Read 0 is sent with a stall and
read 3 with a replay, and both copies apply them. Reads 0 and 1 go to slice
0, reads 2 and 3 to slice 1.

=====  ===================================  ===================================
Cycle  Copy 0                               Copy 1
=====  ===================================  ===================================
0      read 0 is written                    the same
1      read 1 is written, read 0 is         the same
       stalled in S1
2      read 2 is written, read 0 passes S1  read 2 is written, read 0 is held
                                            for the extra cycle
3      read 3 is written. Read 0 is         read 3 is written. Reads 0 and 2
       picked in its own cycle, reads 1     pass S1
       and 2 pass S1
4      reads 1 and 2 are announced, read 1  reads 0 and 2 are announced, read 0
       is picked and read 2 queued          is picked and read 2 queued
5      read 3 replays, read 2 is picked     read 1 is picked as the older, read
                                            3 replays
6      slice 1 cancels read 3, nothing      slice 1 cancels read 3 and is left
       waits                                out, with read 2 waiting
7      read 2 retires                       read 2 is picked
8                                           read 2 is loaded into the return
                                            register
=====  ===================================  ===================================

The check fails at the end of cycle 8, when copy 1 has still not retired
read 2. The replay of read 3 stands for any cancel, and a miss of read 3
cancels and leaves slice 1 out in the same way. A copy of the model without
replays from outside, run by hand, has cancels only from a full output queue
and meets the claim with seven reads.

A pick from the tags that the cancel leaves meets the claim in every run of
``return_delay`` and passes every return path run, so the specification
takes it. A slice then stays eligible in the cycle of its cancel while it
has another tag waiting, and the cancel and the pick remove the tail and the
head in one cycle. The cancel also decides which tag of a slice with one tag
waiting goes into the age compare, which puts it ahead of that compare in
the cycle-4 leg of the spine (Ifakara-QPC specification, section 5.8).

The round-robin variant fails in six cycles. Read 0 goes to slice 1 and read
1 to slice 0 one cycle later, copy 1 holds read 0 for one cycle, and both
reads are announced together in copy 1. Round robin picks read 1 first, and
read 0 retires two cycles after copy 0, which is the case of design review
R17 in its smallest form.

5.7 Write buffer beside a stream
--------------------------------

Without the drain-first flag (``DRAIN_FIRST`` false) the stream run fails
its liveness property. The stream keeps a tx candidate at the bank and index
of the oldest entry in every cycle, so that entry never drains. Once the
buffer is full, a write of rx to a further index of the bank finds no entry
to coalesce into and no free one, and it replays for as long as the stream
lasts. Every later request of rx waits behind it.

The trace is listed in this table. A, C and D start resident and clean, all
in bank 0. Cycle numbers count the cycles in which the slice input queue is
written.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      tx write of A and rx write of D are written into the input queues
1      tx write of A passes S1, and rx write of D loses the bank conflict
2      tx write of A hits and takes the first buffer entry. Rx write of D
       passes S1, and rx write of both fields of A is written
3      rx write of D hits and takes the second entry, so the buffer is full
       with A at its head. Tx write of A wins the field conflict
4      rx write of C is written. Tx write of A coalesces into the head, and
       rx write of both fields of A passes S1
5      rx write of both fields of A coalesces into the head. Tx write of A
       passes S1, and rx write of C loses the bank conflict
=====  ======================================================================

From cycle 5 on, a tx write of A is in S1 in every cycle, A stays at the
head, and the write of C replays on every pass through S2. With the
drain-first flag, A drains in the second cycle after the buffer fills, the
write of C takes the freed entry, and the run passes.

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
   * - drain
     - A resident, and lines at other indices of its bank resident. From
       cycle 0, tx writes its own field of A in every cycle without end. Rx
       writes other indices of the bank until the buffer is full with A at
       its head (D in cycle 0 with the model's two entries), then writes one
       more index (C in cycle 4) and reads it.
     - A drains in the second cycle after the buffer fills, with the tx
       candidate held in S1 for that cycle. The write of C takes effect, the
       read returns it, and the tx stream goes on
   * - cancel_after_own_pick
     - No tag of slice 0 waits at its arbiter. Cycle 0 tx read of a line
       that slice 0 does not hold, alone.
     - the read is picked in its own cycle and cancelled, its grant pops
       nothing, the return register stays empty, the count returns to zero,
       and the read returns once after its fill
   * - cancel_beside_pick
     - Two slices of one half row. Cycle 0 tx read X0 into slice 0, cycle 1
       tx read X into slice 1 with X0 held one cycle in S1, so that both
       announce together. X misses, and tx read Y follows X into slice 1 one
       cycle later, once hitting and once missing.
     - X0, X and Y each return once, in order
   * - held_read_beside_cancel
     - Two slices of one half row. Tx reads 0 and 1 into slice 0 in cycles
       0 and 1, reads 2 and 3 into slice 1 in cycles 2 and 3. Read 0 is held
       in S1 by a conflict in cycle 1, and read 3 misses. The run is made
       with and without a second one-cycle hold of read 0 in cycle 2.
     - each response leaves the engine at most one cycle later than without
       the hold (fails with the leave-out rule, section 5.6)
   * - held_read_beside_younger
     - Two slices of one half row. Cycle 0 tx read 0 into slice 1, cycle 1
       tx read 1 into slice 0. The run is made with and without a one-cycle
       hold of read 0 in S1.
     - read 0 leaves the engine at most one cycle later than without the
       hold, and read 1 is not picked ahead of it

7 Running the models
====================

``make model`` runs the ten runs of section 5.1 one after another, and
``make model-bad`` the seven failing variants. Each run is its model with
some constants replaced by ``sed``. The constants of the slice model are
``SECOND_BANK``, ``TOTAL`` (requests per run), ``LIVE_CHECK``,
``ANSWER_FIX``, ``DRAIN_FIRST``, ``STREAM``, ``LINES`` (3 adds D) and
``QUEUE_DEPTH``. Those of the return path model are ``TAGS``, ``TOTAL`` (reads
per run), ``MISSES``, ``LIVE_CHECK``, ``PICK_RULE`` (0 leave out, 1 count
before the cancel, 2 count after it), ``NAIVE_CANCEL`` and ``CHAIN_VALID``.
The return delay model takes ``TOTAL``, ``PICK_RULE`` and ``ROUND_ROBIN``.

A failing run of ``make model`` prints the first line of its error and
leaves its full trace in ``build/model/<run>.log``. A variant of ``make
model-bad`` passes when its verifier stops with the error listed in section
5.1, and its trace stays in the same place. The verifier exits with a
non-zero status on every error. ``make model-clean`` removes the build
directory.
