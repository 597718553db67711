.. ===========================================================================
.. index.rst : table of flow runs of Ifakara-QPC
.. ===========================================================================

==========================
Ifakara-QPC flow runs
==========================

1 Table of runs
===============

Each run of the flow that decided something is listed in the table below.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops and clock
gates in, 5% OCV and 25 ps setup uncertainty, against placement parasitics.
Clock-tree runs give setup after repair and hold at the fast corner after
repair, both with estimated parasitics. Global-route runs give setup and
hold with global-route parasitics. Runs that reached GDS (S7 to S10, T7,
T12) give the sign-off's figures on the routed layout with extracted
parasitics, T24 and T28 the final stage's own, T31 the sign-off's, and F1 to F6 the figures of flat timing across both levels. Overflow
and DRC are left blank where the run did not reach them.

.. list-table::
   :header-rows: 1
   :widths: 5 7 8 12 7 7 10 9 10 9 16

   * - Run
     - Level
     - RTL commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - S2
     - slice
     - 7b5f338
     - placement
     - -91.1
     - -33.3
     -
     -
     - -
     -
     - Runs S2 and S3: slice queue timing
   * - S3
     - slice
     - e6fdb08
     - placement
     - -28.5
     - -5.9
     -
     -
     - -
     -
     - Runs S2 and S3: slice queue timing
   * - S4
     - slice
     - e6fdb08
     - placement
     - -51.0
     - -7.9
     -
     - 0 (trial route)
     - -
     - 32,091
     - Run S4: payload tracks over the macro row
   * - S5
     - slice
     - b1c8370
     - placement
     - -2.0
     - -0.015
     -
     -
     - -
     - about 34,100
     - Run S5: response grant into plain flops
   * - S6a
     - slice
     - 785f477
     - clock tree
     - -25.4
     -
     - -53.7 ps, -78.4 ns
     -
     - -
     -
     - Runs S6a to S6c: slice clock tree and routing
   * - S6c
     - slice
     - 13d2391
     - detailed route, first pass (stopped)
     - -3.6
     -
     - -43.9 ps, -57.7 ns
     - 0 (global route)
     - 17,308 after the first pass
     - 34,152 placed
     - Runs S6a to S6c: slice clock tree and routing
   * - T1
     - top
     - e6fdb08
     - placement
     - -580.1
     - -789.2
     -
     -
     - -
     -
     - Run T1: first placement of the top
   * - T2
     - top
     - e8fdfe2
     - global route (first route kept)
     - -1,229.1
     - -2,690.1
     - -69.8 ps, -18.7 ns
     - 3,998,792
     - -
     - 56,055 own
     - Run T2: top repeaters, clock tree and global route
   * - T3
     - top
     - 0ef35a6
     - placement (ideal clocks, before repair)
     - -598.0
     - -122.6
     -
     -
     - -
     -
     - Runs T3 and T3b: top placement of the new spine
   * - T3b
     - top
     - e498f95
     - placement (ideal clocks, before repair), trial global route
     - -616.5
     - -199.8
     -
     - 1,308,817 (trial)
     - -
     -
     - Runs T3 and T3b: top placement of the new spine
   * - S7
     - slice
     - 13d2391
     - GDS
     - -107.6
     - -29.3
     - -31.9 ps (SS), -21.0 ps (FF)
     - 0 (global route)
     - 27 rule violations, 5 shorts (sign-off's routing check)
     - 40,484
     - Run S7: slice clock tree, routing and GDS
   * - S8
     - slice
     - 3a7bddd
     - GDS
     - -94.0
     - -10.65
     - -17.0 ps (SS), -20.5 ps (FF)
     - 0 (global route)
     - 29 rule violations, 4 shorts (sign-off's routing check)
     - 40,058
     - Run S8: fixes for the misses of S7
   * - T4
     - top
     - 3a7bddd
     - global route; detailed route stopped in its first pass
     - -1,075.3
     - -4,879.3
     - -262.2 ps (FF, after the tree: -358.9 ps)
     - 1,313,527
     - -
     - 66,976 own
     - Runs T4 to T6: top clock tree and first route
   * - T5
     - top
     - 27b705e (flow 5832c88)
     - global route
     - -1,215.9
     - -4,695.0
     - -223.9 ps (FF, after the tree: -213.6 ps)
     - 1,329,177
     - -
     - 67,608 own
     - Runs T4 to T6: top clock tree and first route
   * - T6
     - top
     - 27b705e (flow 431ef84)
     - global route
     - -867.3
     - -4,228.7
     - -187.7 ps (FF, after the tree: -205.4 ps)
     - 1,329,044
     - -
     - 67,896 own
     - Runs T4 to T6: top clock tree and first route
   * - T7
     - top
     - 27b705e (flow 286f996)
     - GDS
     - -784.5 (global route: -939.8)
     - -3,718
     - -34.9 ps (FF), -18.2 ps (SS)
     - 4,823 (global route)
     - 966 after detailed route
     - 69,243 own
     - Run T7: a routable spine and a balanced clock trunk
   * - F1
     - flat
     - T7 with S8
     - flat timing
     - -847.3
     - -7,170.9
     - -63.8 ps (FF)
     -
     -
     -
     - Run F1: flat timing of T7 with the slices of S8
   * - S9
     - slice
     - 3a7bddd (flow fe04232)
     - GDS
     - -98.1
     - -10.91
     - -17.2 ps (SS), -21.7 ps (FF)
     - 0 (global route)
     - 17 rule violations, 4 shorts (sign-off's routing check)
     - 40,068
     - Run S9: the macro grid without a halo
   * - T8
     - top
     - 27b705e (flow ea70a55)
     - clock tree
     - -196.7
     - -856.1
     - -31.1 ps (FF, after the tree)
     -
     - -
     - 76,225 own
     - Run T8: spine paths of the top
   * - S10
     - slice
     - 3a7bddd (flow 169f791)
     - GDS (global route after its setup repair: -25.1 ps)
     - -22.1
     - -0.97
     - -24.0 ps (SS), -25.4 ps (FF)
     - 0 (global route)
     - 16 after three detailed-route passes
     - 39,674
     - Run S10: the physical misses of S9
   * - T9
     - top
     - 27b705e (flow 765d17b)
     - global route
     - -757.6 (after the tree: -232.7)
     - -3,647.0
     - -21.5 ps (FF, global route)
     - 5,644
     - -
     - 75,887 own
     - Run T9: scan stitch order and the lanes' wiring
   * - T10
     - top
     - 27b705e (flow ddd932b)
     - global route
     - -543.1 (after the tree: -334.3)
     - -2,667.2
     - -26.6 ps (FF, global route)
     - 5,289
     - -
     - 81,107 own
     - Run T10: lane repeaters every 100 um and the routed wire estimate
   * - T11
     - top (trial, branch t11)
     - 27b705e (flow 004f32d)
     - global route
     - -596.6 (after the tree: -442.9)
     - -3,152.1
     - -18.8 ps (FF, global route)
     - 941
     - -
     - 82,756 own
     - Run T10: lane repeaters every 100 um and the routed wire estimate
   * - T12
     - top
     - 27b705e (flow da19450)
     - GDS
     - -494.4 (global route: -523.1; after the tree: -303.0)
     - -2,487
     - -49.8 ps (FF), -56.9 ps (SS)
     - 5,241 (global route)
     - 565 rule violations, 141 shorts (sign-off's routing check); 592 after four detailed-route passes (flow's count)
     - 81,265 own
     - Run T12: the top rebuilt with the routed slice of S10
   * - F2
     - flat
     - T12 with S10
     - flat timing
     - -570.2
     - -4,355.1
     - -59.1 ps (FF)
     -
     -
     -
     - Run F2: flat timing of T12 with the slices of S10
   * - F3
     - flat
     - T12 with S10
     - flat timing
     - -570.2
     - -4,355.1
     - -59.1 ps (FF)
     -
     -
     -
     - Run F2: flat timing of T12 with the slices of S10, section 4
   * - S11
     - slice
     - 5fa2247 (revision 1; ECO 7ec84d7)
     - GDS and threshold-swap ECO (global route after its repair: -16.3 ps)
     - -0.5 (before the ECO: -20.8)
     - -0.0005
     - -14.2 ps (SS), -8.4 ps (FF)
     - 0 (global route)
     - 0 after seven detailed-route passes
     - 31,469 synthesised
     - Run S11: the slice of revision 1
   * - S12
     - slice
     - f0952e2 (fifth freeze; ECO 3334022)
     - GDS and threshold-swap ECO (global route after its repair: -14.4 ps)
     - +3.2 (before the ECO: -23.9)
     - 0
     - -16.9 ps (SS), -20.1 ps (FF)
     - 0 (global route)
     - 0 after four detailed-route passes
     - 31,384 synthesised
     - Runs T20 and T21: the top of the fifth freeze, section 3
   * - S13
     - slice
     - f0952e2 (flow 67ec2e4, ECOs e785e3f)
     - GDS, threshold swaps, hold buffers and a last swap pass (global route after its repair: 0.0 ps)
     - -0.8 (request inputs; before the ECOs: -28.1)
     - -0.002
     - +0.7 ps (before the ECOs: -13.6 ps SS, -18.8 ps FF)
     - 0 (global route)
     - 0 after seven detailed-route passes, and seven for the hold ECO
     - 31,374 synthesised
     - Runs S13, T22 and T23: the fifth freeze laid out again, section 2
   * - T32e
     - top
     - 15a4146 (flow 396fcc3; plan of ce162dc on the M6 buses)
     - global route from T32's tree: T32d with the plan (trial)
     - -351.1
     - -126.0
     - -9.9 ps (FF, global route)
     - 29 (router's; plan 2 gcells over)
     -
     - 102,077 own cells at global route
     - Run T32: hold delay cells, lane margins and resistance in route, section 3
   * - T32d
     - top
     - 15a4146 (flow 396fcc3 at global route)
     - global route from T32's tree: resistance in view, lanes 10 um from the blocks (trial)
     - -427.4
     - -241.6
     - -9.9 ps (FF, global route)
     - 29
     -
     - 102,077 own cells at global route
     - Run T32: hold delay cells, lane margins and resistance in route, section 3
   * - T32c
     - top
     - 15a4146 (flow 2ff552b; plan of ce162dc on the M6 buses)
     - global route from T32's tree (trial)
     - -320.7
     - -505.1
     - -18.5 ps (FF, global route)
     - 341 (router's, plan not counted)
     -
     - 102,077 own cells at global route
     - Run T32: hold delay cells, lane margins and resistance in route, section 3
   * - T32b
     - top
     - 15a4146 (flow 2ff552b, resistance in view)
     - global route from T32's tree (trial)
     - -464.2
     - -334.1
     - -4.2 ps (FF, global route)
     - 341
     -
     - 102,077 own cells at global route
     - Run T32: hold delay cells, lane margins and resistance in route, section 3
   * - T32a
     - top
     - 15a4146 (flow 2ff552b)
     - global route from T32's tree (trial)
     - -532.1
     - -667.5
     - -18.5 ps (FF, global route)
     - 341
     -
     - 102,077 own cells at global route
     - Run T32: hold delay cells, lane margins and resistance in route, section 3
   * - T32
     - top
     - 15a4146 (flow 2ff552b; views of the slice's tree)
     - clock tree
     - -29.6
     - -1.6
     - -0.5 ps (FF)
     -
     -
     - 100,604 own
     - Run T32: hold delay cells, lane margins and resistance in route, section 2
   * - F6
     - flat
     - T31 with S13
     - flat timing (sign-off's extraction of both levels)
     - -413.0
     - -1,317.3
     - -92.7 ps (FF)
     -
     -
     -
     - Run T31: launching scan flops and the scan-enable tree, section 5
   * - T31
     - top
     - 15a4146 (flow 107199b, no lane plan)
     - GDS (global route: -359.4 ps, after the tree -85.6 ps)
     - -384.7 (sign-off)
     - -671.7 (sign-off)
     - -68.9 ps (SS, sign-off; FF -54.4 ps)
     - 439
     - 66 after four detailed-route passes (router's count); sign-off DRC 8 markers
     - 103,025 own
     - Run T31: launching scan flops and the scan-enable tree
   * - F5
     - flat
     - T28 with S13
     - flat timing (sign-off's extraction of both levels)
     - -489.9
     - -1,422.9
     - -80.5 ps (FF)
     -
     -
     -
     - Runs T26 to T29: the lane plan and the detailed route, section 6
   * - T29
     - top
     - 15a4146 (flow 3c7b9fa; plan of ce162dc on the M6 buses)
     - global route from T28's tree (trial)
     - -368.5
     - -356.9
     - -53.2 ps (FF, global route)
     - 243 (before the plan)
     -
     - 102,113 own cells at global route
     - Runs T26 to T29: the lane plan and the detailed route, section 5
   * - T28
     - top
     - 15a4146 (flow 3c7b9fa, no lane plan)
     - GDS (global route: -439.8 ps, after the tree -87.6 ps)
     - -469.6 (final stage)
     - -734.1 (final stage)
     - -61.8 ps (FF, final stage)
     - 243
     - 61 after four detailed-route passes (router's count)
     - 102,113 own
     - Runs T26 to T29: the lane plan and the detailed route, sections 4 and 7
   * - T27
     - top
     - 15a4146 (T24's tree, no plan, stock repair at global route)
     - global route and its slew repair (trial); stopped in the setup repair
     - -282.6 (after the slew repair)
     -
     -
     -
     -
     - 722 buffers added by the repair
     - Runs T26 to T29: the lane plan and the detailed route, section 3
   * - T26
     - top
     - 15a4146 (flow 190fec0)
     - first detailed-route pass stopped at 30%
     - -257.8 (global route; after the tree -87.6)
     - -347.5 (global route)
     - -53.2 ps (FF, global route)
     - 243 (before the plan)
     - 149,794 at 30% of the first pass
     - 102,113 own cells at global route
     - Runs T26 to T29: the lane plan and the detailed route, section 2
   * - F4
     - flat
     - T24 with S13
     - flat timing (sign-off's extraction of both levels)
     - -464.2
     - -1,375.8
     - -79.9 ps (FF)
     -
     -
     -
     - Run T24 routed, its sign-off and flat run F4, section 5
   * - T25
     - top
     - 15a4146 (flow f1cf919)
     - global route from T24's tree, lane plan with free tracks (trial)
     - -257.8
     - -347.5
     - -53.2 ps (FF, global route)
     - 243 (before the plan)
     -
     - 102,113 own cells at global route
     - Run T24 routed, its sign-off and flat run F4, section 3
   * - T24
     - top
     - 15a4146 (flow ebb4f1e; route, final and GDS d72504b)
     - GDS (global route: -258.4 ps, after the tree -87.6 ps)
     - -464.2 (final stage)
     - -813.5 (final stage)
     - -56.4 ps (FF, final stage)
     - 243
     - 169,692 after four detailed-route passes (flow's count); sign-off's routing, DRC and LVS not run
     - 102,113 own
     - Run T24 routed, its sign-off and flat run F4; Runs S13, T22 and T23, section 4.1
   * - T23
     - top
     - 15a4146 (flow ebb4f1e)
     - global route (T22's placement; views of S13 after its threshold swaps)
     - -216.3 (after the tree: -87.6)
     - -330.2 (after the tree: -16.5)
     - -53.2 ps (FF, global route)
     - 229
     -
     - 102,145 own cells at global route
     - Runs S13, T22 and T23: the fifth freeze laid out again, section 4
   * - T22
     - top
     - 15a4146 (flow d4270a4)
     - global route (views of S13's tree); detailed route stopped
     - -298.5 (after the tree: -71.3)
     - -374.4 (after the tree: -23.2)
     - -40.3 ps (FF, global route)
     - 237
     -
     - 101,180 own cells at global route
     - Runs S13, T22 and T23: the fifth freeze laid out again, section 3
   * - T21
     - top
     - 15a4146 (flow 351a679)
     - global route (views of S12 after its ECO)
     - -282.5 (after the tree: -122.5)
     - -346.1 (after the tree: -39.3)
     - -43.0 ps (FF, global route)
     - 308
     -
     - 101,917 own cells at global route
     - Runs T20 and T21: the top of the fifth freeze
   * - T20
     - top
     - f0952e2 (flow 351a679)
     - global route (views of S12's tree)
     - -314.3 (after the tree: -110.6)
     - -397.4 (after the tree: -62.5)
     - -54.8 ps (FF, global route)
     - 264
     -
     - 100,919 own cells at global route
     - Runs T20 and T21: the top of the fifth freeze
   * - T19
     - top
     - fb1167c (flow ae830a3)
     - global route
     - -258.9 (after the tree: -106.5)
     - -410.6 (after the tree: -47.4)
     - -22.4 ps (FF, global route)
     - 236
     -
     - 100,460 own cells after the tree
     - Runs T16 to T19: the top of the fourth freeze
   * - T17
     - top
     - fb1167c (flow 0f95ee0)
     - global route
     - -508.9 (after the tree: -183.6)
     - -951.8 (after the tree: -242.5)
     - -55.2 ps (FF, global route)
     - 87,827
     -
     - 107,978 own cells after the tree
     - Runs T16 to T19: the top of the fourth freeze
   * - T16
     - top
     - fb1167c (flow 6fe7f78)
     - global route
     - -563.1 (after the tree: -215.3)
     - -795.1 (after the tree: -267.9)
     - -49.6 ps (FF, global route)
     - 201
     -
     - 99,841 own cells after the tree
     - Runs T16 to T19: the top of the fourth freeze
   * - T15
     - top
     - 1b1d039 (flow 56ad4b0 to 74675de)
     - tree (T15c, T15d); placements T15a to T15d
     - -194.2 (T15d after the tree; T15c: -193.0)
     - -268.1 (T15c: -474.3)
     - -13.2 ps (FF, after the tree)
     -
     -
     - 99,954 own cells after the tree
     - Run T15: the return arbiters at their half centres
   * - T14
     - top
     - 4a02764 (flow eb73602)
     - global route (views of S11's global route)
     - -723.5 (after the tree: -252.5)
     - -917.8
     - -29.2 ps (FF, global route)
     - 188
     -
     - 97,148 own cells after the tree
     - Run T14: the revised top through global route
   * - T13
     - top (spine wiring)
     - 27b705e (flow of the record)
     - global route (six routes of one tree, T13a to T13f)
     - -607.3 (T13f; T13a: -834.0)
     - -2,933.7
     -
     - 167 (T13f; T12: 5,241)
     -
     -
     - Run T13: spine wiring by layer
   * - T13g
     - top (grid)
     - 27b705e (flow 697f20e)
     - floorplan, own drop estimate
     -
     -
     -
     -
     -
     -
     - Run T13g: top grid for the slices' current
   * - L1
     - lane
     -
     - placement estimate, detailed route
     -
     -
     -
     -
     - 0 after detailed route
     -
     - Run L1: repeated lane on M4 and M6 at SS

L1 times one repeated lane on its own, so its figures (delay per
micrometre by cell, spacing and layer) are in its record alone.

The cell count is given where the run's own floorplan check counted it. S4 is
the placement that a clean checkout of commit 374c6d8 builds with
``make slice-place``; the same figures came from two separate builds.

2 RTL freeze
============

2.1 First freeze
----------------

The RTL was frozen at commit 27b705e, the RTL of runs S8, S9 and T7. The
testbench passes on it at both levels with 100% of lines and branches
covered, and CI runs the coverage and mutant checks on every landing. The misses
that the routed runs left were read back to their causes. Only the top's
setup on the spine would need an RTL change, and that change (a register
stage on each leg of the spine) would break the latency limit of seven
cycles (record of run T12, section 4), so none is made.

=====================================  ==============================================
Miss                                   Cause and fix, in the flow
=====================================  ==============================================
Slice setup at the write-buffer lane   the tree builder puts two buffer levels under
gate enables (S9)                      gates of four to eight registers, so the gate
                                       is clocked about 90 ps early
Slice outputs and port-wire slew (S9)  grant copies on a slow clock leaf, and port
                                       buffers placed far from their pins
Top setup on the spine (T7 to T12)     legs of about 0.7 mm in one cycle each, whose
                                       repeated lanes cross about 0.87 ps/um; the
                                       target stays open with its best figure
Top hold at the inputs (T7, F1)        budget version 1, rebudgeted from flat timing
Top equivalence at u_slice0's scan     the top's own scan segment stitched ahead of
inputs (T7)                            the first slice
=====================================  ==============================================

2.2 Revision 1 and second freeze
--------------------------------

The RTL was reopened for revision 1 of the spine pipeline (Ifakara-QPC
specification, sections 3.2 and 5.3; design review, R17 and R23). Run T12
showed that the legs of the request could not close with the request queue
written from the port in cycle 0, and the return arbiter let younger
responses pass a held read. The revision moves the response announce into
S2 with a cancel one cycle later, adds an ingress register at each engine's
port, a head register at the request queue with its slice select decoded,
and a return pick by age. The hit latency stays at seven cycles.

The RTL is frozen again at commit 4a02764. The testbench passes on it at
both levels with 100% of lines and branches covered, and the mutant runs
catch 29 of 30 and 20 of 20 at the slice and 30 of 30 and 18 of 20 at the
top (the CI steps in a clean clone at commit 3494acb, which holds the same
RTL).

2.3 Third freeze
----------------

The top of run T14 showed two legs that are logic depth, not wire: the
return arbiter's pick from the slices' late announce, tag and cancel took
about 400 ps against the 150 ps of its budget, and the fill link counted
the slices' message announces across 0.7 mm of lane into an 8-way round
robin in one cycle (run T14, section 4). The RTL was reopened for these two
top modules. The return arbiter now prepares from its registers every term
that does not depend on the late inputs (Ifakara-QPC specification, section
5.3), and ``make check-arbiter-equiv`` proves it equal at its ports in
every cycle to the arbiter of the second freeze (SymbiYosys, unbounded, with
a failing twin). The fill link registers ``fl_req_avail`` where it arrives,
which adds one cycle to a fill message (section 5.4). The slice RTL is
unchanged.

The RTL is frozen again at commit 1b1d039. The top's testbench passes on
commit 0642718 with 100% of lines and branches covered, and its mutants are
caught 29 of 30 and 18 of 20. Commit 1b1d039 adds only the attribute that
keeps each return arbiter as its own hierarchy (run T15), so that
synthesis cannot merge the head copies of two arbiters, and the arbiter's
equivalence proof passes on it.

2.4 Fourth freeze
-----------------

After the tree of run T15d the worst paths were the cycle-5 chains, and
two of their costs lay in the RTL (record of run T16, section 1). A tap's
grant register drove all 260 gates of its chain through a buffer tree of
about 250 ps at SS, and each return register's clock gate took the chain's
valid bit as its enable, which must arrive about 50 ps ahead of the
registers' clock. Each tap now holds eight copies of each return grant and
nine of the fill-message grant, each selecting 33 bits of its chain and
kept apart through synthesis, and the return registers load data and tag
on every edge without a gate. The reorder buffer reads them only under the
registered valid, which is unchanged. The slice RTL is unchanged.

The RTL is frozen again at commit fb1167c. The top's testbench passes on
it with 100% of lines (536) and branches (279) covered, the bench figures
are unchanged (1.1905 G lookups/s, hit latency 7, write stream 1.1905 G/s,
held-read delay 1 cycle), and the mutants are caught 29 of 30 and 18 of 20,
with the same three survivors as at the third freeze under new numbers.

2.5 Fifth freeze
----------------

Three faults were found at the ports and mended at their causes. A full
write buffer whose head has waited a cycle now drains first and holds the
head's S1 candidates for that cycle, so a stream of either engine on the
head's line no longer stops the writes that need an entry (Ifakara-QPC
specification, section 4.5; design review, R4). The core reset no longer
clears a raised snapshot acknowledge nor captures the counters, so the
held set stays stable until the APB side has copied it (section 5.6). The
APB error is loaded at every setup edge, in reset too (section 5.5). The
testbench checks each (in the collide, reset_core and reset_apb runs) and
fails on the RTL before the mends, the slice pipeline model has a stream
run that fails without the drain-first flag, and the snapshot crossing
carries an assertion that no capture comes while the APB side may copy.

The RTL is frozen again at commit f0952e2 for the slice and at commit
15a4146 for the top (the snapshot assertion only). The testbench passes at
both levels with 100% of lines and branches covered (top 542 and 282,
slice 239 and 119), the bench figures are unchanged, and the mutants are
caught 28 of 30 and 17 of 20 at the top and 29 of 30 and 20 of 20 at the
slice. Two top survivors lie in the mended logic and are listed as misses:
21 (the receive drain hold of one bank stuck at 0, which the drain test,
run in one slice and bank, does not reach) and 100 (the APB error's reset
clear taken inside the access phase, which no test sets up in reset).
The tests added at commit cee841a (the drain test in every slice and
bank, transfers set up while ``presetn`` is low) catch both: at commit
d4270a4 the checks of every landing read 29 of 30 and 18 of 20 at the
top, with 13, 91 and 108 surviving.

