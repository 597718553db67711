.. ===========================================================================
.. design_review.rst : review findings of Ifakara-QPC and their fixes
.. ===========================================================================

==============================
Ifakara-QPC design review
==============================

1 Review of the plan
====================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding in the table below gives the
failing case, its severity, the fix as built and the run that covers it. Bench
runs are named by their plusargs, and section numbers refer to Ifakara-QPC
specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - Tag and miss state written in a third stage are not seen by the next
       access to the index. A read of B then a write of A on one index loses
       the write, and both engines missing on one line send two fills, the
       second of which overwrites a merged write.
     - high
     - No third stage. Hit, miss and write-buffer insert are decided in S2.
       Fill-pending state lives in the MSHRs, which S2 compares by bank and
       index, and a line has at most one MSHR (section 4.4).
     - ``+test=miss``, ``make model``
   * - R2
     - A write inserted late is not forwarded to a read one cycle behind, so
       a write of A then a read of A returns old bytes.
     - high
     - Writes enter the buffer at the end of S2 and forward to the next
       cycle's S2. A read beside the other engine's write in one cycle
       returns the line without it (Ifakara-QPC interface, section 4.2).
     - ``+test=collide``, ``make model``
   * - R3
     - The credit loop is six cycles with a third stage and credit taken at
       acceptance, which gives 0.79 G lookups per second for one queue pair.
     - high
     - Loop of four cycles, credit taken when the request is sent, ready
       from registered state only (section 13.1).
     - ``+test=workload`` (``lookups_gps``)
   * - R4
     - A drain and an S1 read of the same macro word on one edge read
       undefined data. A one-queue-pair stream of reads and writes does this
       on every drain.
     - high
     - A drain waits while an S1 candidate addresses its bank and index, a
       fill holds S1 of its bank, and S2 never writes the tag macro. A full
       buffer whose head waited a cycle drains first and holds the head's
       S1 candidates for that cycle, so a stream to the head's line cannot
       stop the writes that need an entry. The macro model inverts such a
       read (sections 4.5 and 6).
     - ``+test=workload``, ``+test=random +seed=1``, ``+test=drain``,
       ``make model``
   * - R5
     - The eviction's dirty mask ignores pending writes, so a write then a
       miss on one index inside the drain window loses the write.
       Forwarding by index alone passes a victim's bytes to the new line.
     - medium
     - The dirty mask ORs in the fields of the victim's buffer entries,
       which are dropped with the eviction. Every entry left at an index
       then belongs to the resident line, and forwarding by bank and index
       is exact (section 4.5).
     - ``+test=miss``
   * - R6
     - The return from the far slice through seven multiplexers over 1.2 mm
       takes 847 to 966 ps at the slow corner against 815 ps. The request
       broadcast on M4 or M2 misses too.
     - high
     - A return register at the middle of the spine fed by two half chains
       of four slices. Request buses on M6 with repeaters. The spine request
       register kept as a fallback is withdrawn (R16).
     - ``signoff run signoff/qpc_top.toml`` (timing), flat timing of
       both levels
   * - R7
     - A late macro clock raises the macro input hold requirement, about
       -56 ps at the fast corner on some 1,400 pins a slice.
     - high
     - Macro clocks planned 30 to 40 ps early, offset set from placed
       slack, delay cells for the rest (section 7.1).
     - ``signoff run signoff/qpc_slice.toml`` (hold at the fast corner)
   * - R8
     - The payload takes the M6 tracks over the macro row, so the macros'
       current climbs M5 from the row's lower edge, with up to 26% drop.
     - high
     - M6 strap pairs continue over the macro row, and the payload takes at
       most the tracks left between them (section 10.1).
     - ``signoff run signoff/qpc_slice.toml`` (IR drop)
   * - R9
     - A 10 um macro channel carries 420 nets against 352 tracks.
     - medium
     - 12 um channels, and one net for the eight mask pins of a byte, which
       leaves 154 nets a macro.
     - slice global route (overflow in the macro channels)
   * - R10
     - The top estimate of 14,000 cells leaves out the spine, which counts
       25,000 to 30,000.
     - medium
     - Fill requests taken by AND-OR half chains to the middle arbiter, and
       the top's planned size corrected (section 14).
     - ``make top-synth``, ``make top-place`` (cell counts)
   * - R11
     - A reset of one side leaves common state out of step, such as
       fill-link credits after a core reset and configuration copies after
       either reset.
     - high
     - Engines, CFU and payload owner share the core reset, the APB side
       repeats the configuration transfer without end, and
       ``STATUS.INIT_DONE`` waits for it (section 7.2).
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - R12
     - A fill response hashed and sent 0.7 mm to an end slice in the cycle
       of its arrival misses setup.
     - medium
     - ``fl_rsp_*`` is registered at the port with its one-hot slice, and
       again at the slice input.
     - ``signoff run signoff/qpc_top.toml`` (timing)

2 Review of the decided microarchitecture
=========================================

The changes from the plan to the decided microarchitecture were reviewed in
the same way. The cases and their outcomes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R13
     - Reads miss in two slices, and the fills return one cycle apart. Each
       fill answer and the read hits behind it push into an output queue
       that the return arbiter has not yet drained, and the queue overflows.
     - high
     - Fixed. A read hit that finds its output queue full replays, and a
       fill answer waits in its MSHR and holds its engine's S1 until the
       queue has room (sections 4.4 and 4.7).
     - ``+test=miss``
   * - R14
     - A fill and a tag write from S2 need the tag macro's one write port on
       the same edge.
     - high
     - Fixed. S2 never writes the tag macro. Fill-pending state lives in the
       MSHR, and dirty bits are written when the write buffer drains
       (section 4.1).
     - ``+test=miss``
   * - R15
     - Back-to-back writes to one queue pair run at half rate, because each
       tag write in S2 holds the next read of the bank.
     - medium
     - Fixed. Dirty bits travel with the write-buffer entry and are written
       at the drain under a mask of the entry's fields (section 4.5).
     - ``+test=collide`` (``write_stream_gps``)
   * - R16
     - The spine request register kept as a fallback for the broadcast
       would stretch the credit loop to five cycles and stall a one-queue-pair
       stream.
     - high
     - The fallback is withdrawn, and the broadcast is closed by wire
       planning. A register in the loop must grow the input queue and the
       credits with it, which the specification keeps as a rule (section
       13.1).
     - ``+test=workload``, ``signoff run signoff/qpc_top.toml`` (timing)
   * - R17
     - One held read stalls its engine for seven cycles, because every later
       read has booked a return slot that now moves.
     - medium
     - Fixed in the RTL of revision 1. The return arbiter grants from
       announced responses, so no slot is booked, and it picks the oldest
       response of its half by sequence tag first (section 5.3), so the
       younger responses of other slices cannot pass the held one. Before,
       its round robin let them pass, and the bench measured 7 stall cycles
       with one arbiter and 1 with one a half row (R19).
     - ``+test=collide`` and ``+test=random`` (``conflict_stall_cycles``)
   * - R18
     - ``FIELD_OWNER`` has no defined meaning for what is stored.
     - medium
     - Settled. Writes are stored whatever the owner, the register only
       orders writes to one field in one cycle, and an APB reset alone only
       returns that order to the default (Ifakara-QPC interface, section 3).
     - ``+test=collide``, ``+test=random +seed=2``, ``+test=reset_apb``
   * - R19
     - At top placement the request broadcast (1.2 to 1.3 mm in cycle 1),
       the return chain and the fill-message chain (grant register in the
       middle, out to the slice and back to the middle register in one
       cycle, about 1.4 mm) miss by up to 580 ps. For the transmit response
       of ``u_slice7``, announce, grant and data add up to about 2.5 mm in
       cycles 4 to 6, more than three legs of 0.7 mm, so no placement of
       the present registers closes it.
     - high
     - Fixed in the RTL, placement open. The request queue of three
       entries and the slice credits stand at the middle, written from the
       port in cycle 0 (section 5.1). Each half row has its own return
       arbiter and return register, and a tap under each slice holds the
       grant copies, the AND gates and one stage of each chain (sections 5.3
       and 5.4). The hit latency stays at 7 and the slice ports are
       unchanged, and fill messages leave one cycle later. The review of the
       change raised nine points, handled as follows.

       1. The star of run T2 would come back if the copies lived in the
          arbiters. The taps are modules with kept hierarchy, ``u_tap0`` to
          ``u_tap7``, and each chain runs tap by tap to its register. The
          flow's regions for the taps are not yet written.
       2. A near return register at the arbiter loads the outer quarter.
          It stands beside the reorder buffer, and the wire table counts the
          quarter cut (2,343 wires, 128.52 um of spine) as well as the middle
          (2,104).
       3. An end copy of the credit counters needs the far credit over
          1.31 mm, 886 ps against 815 (846 on M7). The queue at the middle
          replaces the copied control state, and no credit runs more than
          0.7 mm.
       4. The receive cycle 0 keeps about 71 ps on ideal clocks. The
          receive queue stands 100 to 150 um east of the middle (section
          10.2). Its timing on the built clock tree is open.
       5. Two copies of the control state could part for good. Only the
          queue holds that state, and the port's count of queued requests is
          never below the queue's occupancy, so there is no copy to compare.
       6. The cell count was not set against the limit. The change adds
          about 11,700 cells of logic and saves about 2,100 repeaters, about
          65,600 placed cells on the basis of run T2 against a plan of
          28,000. The trial mapping (28,200 cells) stays under the
          synthesis bar of 42,000 (section 14).
       7. The middle register would load an empty chain. The fill link and
          each return arbiter hold the OR of their pick one cycle late as
          the valid and gate enable of the register.
       8. The geometry was 3% short. Section 10.2 and the legs of section
          5.3 use the floorplan's 174.528 um pitch and the middle at
          x = 700.9 um.
       9. Two claims were stale or optimistic. The gain for the removed
          pointer-rotate path is dropped, and the request valid, hashed after
          the queue head, takes about 535 ps outside the slice, which is
          left to budget version 2.
     - ``make bench`` (every run, ``hit_latency_cycles`` 7,
       ``lookups_gps`` 1.19), coverage and mutants of the top, ``make
       check-reset``. Placement and flat timing are open.

2 Review of revision 1
======================

Revision 1 changes the spine pipeline and wiring after the routed top of run
T12 missed setup by 494.4 ps at SS. It was reviewed against the requirements,
the specification as built and the top's run records, hunting faults of
every kind. The revision and the faults found are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R23
     - The routed top of run T12 misses setup by 494.4 ps at SS. Cycle 0
       carries the port's input delay and 0.7 mm of lane into the queue at
       the middle, the queue head is selected after its register, the
       spine's long wires lie mostly on M2, and a slice's response leaves
       its pin 463 ps after the slice's clock pin.
     - high
     - The announce moves into S2 with a cancel one cycle later, and the
       cycle that this frees is an ingress register at each engine's port.
       The queue has a head register with its slice select decoded, and the
       slice drives its response, announce, cancel and credit from
       registers (sections 3, 4.7, 5.1 and 5.3). The hit latency stays at
       7. The review found the leg arithmetic, the seven cycles, the credit
       loop of four, the queue of four for the longer ingress loop, the
       reorder buffer's reuse distance and the output-queue occupancy
       sound, and raised R20 to R22.
     - every bench run (``hit_latency_cycles`` 7, ``lookups_gps``),
       ``make model``; placed and flat timing of the revised top are open
   * - R20
     - The fill message chains are cycle-5 legs like the return chains,
       from the head of ``u_slice0`` through four taps to the middle
       register, 0.69 mm. On M4 they need about 380 ps of the 355 ps left,
       and run T12 clocked the fill link's registers 280 ps after the
       slices', slack that the new clock balance takes away.
     - medium
     - The fill message chains go on M6 with the return chains, and the leg
       is a row of the leg budgets (section 5.8). The flow's layer plan for
       the chains is open.
     - placed and global-route timing of the fill chains at SS, flat timing
       (open)
   * - R21
     - Pooled over M4 and M6, 2,343 wires fit a 150 um spine, but per layer
       the planned split puts 1,158 wires on M6, 75% of the lanes' 1,540
       tracks after the straps. Short of a layer, the router keeps wires on
       M2 or overflows, as in run T9. The return chains do not fit the tap
       band either (410 M6 tracks for 518 wires).
     - medium
     - The wires are split per layer: the chains and about 150 broadcast
       bits on M6 (about 965 wires), the rest on M4 (about 1,380), with the
       chains in the lanes and the spine height from the per-layer count
       (section 10.2). The flow's layer plan is open.
     - routed layer share of each bus (own script) and global-route
       overflow per layer in the lanes (open)
   * - R22
     - A pick of a cancelled announce need not find an empty queue. Read X
       announces in S2 of slice 1 while the arbiter picks slice 2. X misses
       and the next read Y is not squashed. In the next cycle slice 1
       cancels X and announces Y, a pick from the count before the cancel
       takes slice 1, its grant pops Y, and the count keeps 1 for an empty
       queue. Subtracting every cancel fails when X alone is picked in its
       own cycle (count -1). Return slots are lost and the oldest-first
       order is wrong for a while.
     - low
     - A cancel removes its announce before the pick of its cycle, so the
       pick sees the tags left after it, and the cancel of an announce
       picked in its own cycle removes nothing (section 5.3). Of the two
       rules that the finding offered, leaving the cancelling slice out of
       the pick also keeps the count exact, but the return delay model shows
       it holding an older response back so that a held read costs two
       cycles.
     - ``make model`` (return path and return delay) and ``make
       model-bad`` (the two naive rules and the leave-out rule fail);
       ``+test=collide``

