.. ===========================================================================
.. s7_slice_route.rst : slice run S7, clock tree to GDS
.. ===========================================================================

=========================================
Run S7: slice clock tree, routing and GDS
=========================================

1 Changes
=========

S7 starts from the placement of run S6c (RTL of commit 13d2391) and runs
the flow of commit 9c45a84 from the clock tree on, with the constraints of
commit 1efcf58. Three changes came from the reports of S6c:

- Minimum input delay 25 ps instead of 0 ps. Every slice input is launched
  by a register whose clock the top balances to the slice's mean arrival,
  and 0 ps asked the slice to meet hold against a launch without
  clock-to-output. The derivation is in the slice budget document,
  section 1.
- One BUFx12f for each macro clock pin. At the global route of S6c the
  single buffer of each macro pair drove its four pins over 34 um of M3,
  with 124 ps of wire delay and 285 ps of slew at the slow corner.
- Global-route layer adjustments of 0.50 on M2 and 0.40 on M3 (0.25 on the
  others), because the first detailed-route pass of S6c left most of its
  violations on those layers while M5 was a fifth used.

2 Clock tree
============

The tree and the repair after it gave these figures, with estimated
parasitics (slow corner for setup, both corners for hold):

==================================  ============  ============
Figure                              S6c           S7
==================================  ============  ============
Hold endpoints failing, before      6,194         4,367
repair (5 ps margin)
Hold buffers                        5,712         3,759
Setup WNS after repair              -3.6 ps       -1.9 ps
Hold WNS after repair               -43.9 ps      -17.8 ps
Hold TNS after repair               -57.7 ns      -5.5 ns
Macro clock pins (target 175.5 ps)  189 to 202    172 to 185
Cells after the tree                43,529        40,484
==================================  ============  ============

The clock latency at the slow corner runs from 194.5 ps (earliest macro
pin) to 304.5 ps (latest register), and at the fast corner from 124.1 ps
to 188.8 ps, by report_clock_latency on the tree database with estimated
parasitics. The worst hold endpoints left are still the input-queue data
registers: with a capture register 33 ps after the reference register at
the fast corner, the 25 ps minimum does not cover it.

3 Global route
==============

The global route found no overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)
    M2              221490        101399           45.78%
    M3              352881        200360           56.78%
    M4              357435        196607           55.00%
    M5              370684        135669           36.60%
    M6              262148        179071           68.31%
    Total          1564638        813106           51.97%    overflow 0

    [INFO GRT-0018] Total wirelength: 542337 um
    [INFO FLW-0009] Clock clk slack -83.441

The setup slack with global-route parasitics, -83.4 ps, compares with
-132.1 ps at the same point of S6c, whose worst path ran from the tag
macro, clocked 124 ps late through its M3 wire, into the miss registers.

4 Detailed route
================

Detailed routing ran on ten threads for four passes. A first attempt that
allowed 30 passes was stopped during pass 1, because at that rate it would
not have ended in the working day; its pass 0 gave the same 14,794
violations. The passes of the bounded run are listed in this table.

=====  ==========  ==========
Pass   Violations  Time (min)
=====  ==========  ==========
0      14,794      42
1      1,823       65
2      1,154       50
3      45          33
=====  ==========  ==========

In S6c the first pass alone took 55 minutes on eight threads and left
17,308 violations. The map of global-route congestion of S6c put the
hottest gcells over the macro row and its channels (30 to 42% of the gcells
there above 90% use), where the payload's 450 tracks on M6 and the macro
pins on M4 meet, and in the logic just below it.

``DETAILED_ROUTE_END_ITERATION`` at 3 runs passes 0 to 3. The sign-off's own check
of the routed layout counts 27 rule violations and 5 shorts, mostly M2 to
M4 end-of-line keep-outs and M3 spacing, and two of the shorts reach LVS.

5 Sign-off
==========

Fill, extraction and GDS followed with the stock final stage. ``signoff
run signoff/qpc_slice.toml`` then judged the result at commit 9c45a84 with
the constraints of commit 1efcf58. The failing checks and their figures
are listed in this table. They stand in ``signoff/pending``.

============  ==============================================================
Check         Figure
============  ==============================================================
slack         setup -107.6 ps at SS (tag macro read into the miss
              registers, 1,272 endpoints); outputs -16.9 ps (132 response
              data ports); hold -31.9 ps at SS and -21.0 ps at FF
              (input-queue data registers), in both modes
electrical    527 pins over the 320 ps slew limit at SS, worst 569 ps on
              the scan-enable pins of the cloned clock gates; the eight
              ``scan_out`` ports have no buffer
routing       27 rule violations and 5 shorts
lvs           2 shorts
structure     ``fl_rsp_qpn[3:1]`` unread (listed under ``[[allow]]`` since
              this run, because the slice that receives a fill response is
              the one that these bits select)
============  ==============================================================

The checks sdc, constrained, exceptions, clocks, levels, goals, faults and
record were still running after 45 minutes and were stopped. They were run
again on the same files with ``--only`` (38 minutes): sdc, constrained,
exceptions and clocks passed, levels, goals and faults had nothing to judge
(no hardened block inside, no goal with a bound, no fault listed), and
record failed, because ``runs/signoff.csv`` has no row for the slice yet.
The other checks of the first run passed: lock,
design, placement, size, grid, crossings, equiv, macros, bench, coverage,
parasitics, corners, rtl, power, mutants and gatesim.

The scan-enable slew comes from the clock-gate clones of the tree stage,
which are connected to ``scan_en`` after placement's repair has buffered
that net. The ``scan_out`` ports are driven by the last flop of each chain,
because the chains are stitched after the port buffers are inserted.

Scan shift through the final netlist (``make check-scan-slice``) passed:
eight chains of 1,042 or 1,043 flops and no scan flop off a chain.

6 Hold ECO
==========

A hold ECO script (commit 9c45a84, since taken out of the flow) was run on
a copy of the routed database. With extracted parasitics and the budgets
read again, hold repair found 1,864 endpoints under its 2 ps margin,
inserted 250 buffers (468 cells in all) and stopped at -32.1 ps on the
input-queue data registers, where more delay would break setup (RSZ-0064).
Its incremental detailed route, after the fill cells had been removed and
the touched nets' wires destroyed, reported 694,081 violations at 30% of
its first pass, so the routing of the whole block had been lost, and it
was stopped. The script left the flow. An ECO on the routed slice needs
the fill and the untouched wiring kept intact, as the next attempt.

7 Not run
=========

The slice's views for the top were not written from this database, and
flat timing, the four-state reset simulation on the final netlist and the
level checks on the final databases of both levels were not run.
