.. ===========================================================================
.. t7_top_floorplan_trunk.rst : top run T7, routable spine and clock trunk
.. ===========================================================================

=====================================================
Run T7: a routable spine and a balanced clock trunk
=====================================================

1 Cause
=======

Runs T4 to T6 kept 1.33 M track units of global-route overflow, and the
first detailed-route pass of T4 did not finish. The congestion report of
T6 was read by position and by net. Three causes stood out.

- The payload port buffers stood in the spine, because rows existed only
  there. Every payload bit ran from its port at slice-row height down the
  8 um strip beside the end slice to its buffer, and back up to the slice's
  west or east pin: 2,176 wires at each end, in about 380 vertical tracks.
  The overflow reached 60 um into the end slices.
- ``resize.tcl`` stood each bus repeater halfway between the one before and
  its loads, so the repeaters of every bus converged on the slices' lower
  edge. In the gcell row at y = 126 um, a row of 24 horizontal tracks
  carried up to 99 wires.
- The tap cells lay in a strip along their slice's pins, and the return
  and message chains, about 800 wires between neighbouring taps, ran in
  that strip.

The stock clock tree had its first branch 300 um east of the middle, and
its west leaf was a chain of wire buffers (1,273 ps, against a register
mean of 947 ps).

2 Changes
=========

=====================  =====================================================
Commit                 Change
=====================  =====================================================
667f520                die 1,454.4 um wide, with rows beside the slice row at
                       each end for the payload port buffers, which are
                       placed level with their pins; each strung bus on a
                       lane between 8 um above the core's edge and 8 um below
                       the tap bands; tap cells spread over a band of
                       28.08 um by the golden ratio in x order; global route
                       with rounds, detailed route to the end
34c39d4                a binary clock trunk of four levels along the spine
                       (16 leaves, a BUFx12f every 90 um or less), the tree
                       builder below the leaves and the clock gates only;
                       slice internal delay 193 ps from the S8 views
286f996                repair buffers that land above a tap band are spread
                       over the band too; setup repair after the tree on
                       the worst 5% of endpoints; bump feed points for the
                       drop analysis
=====================  =====================================================

T7 is the run of commit 286f996 with the slice views of run S8 (written
from its ``6_final.odb``, one OpenROAD session for each corner). A first
attempt at commit 34c39d4 stopped in detailed placement (DPL-0036), because
842 repair buffers on the wires to the slices' pins lay above the tap
bands, more than the legaliser's 100 rows from a free row. ``place.tcl``
now adds such cells to the band below them.

3 Global route of the placement
===============================

Each change was judged by a global route of the placed database with the
slice's opened abstract, before the clock tree. The figures are track
units of overflow as the router reports them.

==============================================  ===========  ==========
Placement                                       No rounds    Six rounds
==============================================  ===========  ==========
T6 (after the tree)                             1,329,044    not run
End strips and lanes (commit 34c39d4)           176,081      not run
T7: repair buffers spread over the tap bands    112,120      4,058
==============================================  ===========  ==========

Six rounds took 14 minutes on T7's placement. Of the 112,120 units
before the rounds, most lay in the gcell row that holds the slices' pins
(y = 129.39 to 129.96 um), which the slice obstruction leaves with three
horizontal tracks, and in the lanes at mid-height. CUGR (``-use_cugr``) on
the placement of commit 34c39d4 still reported 43,677 nets with overflow
after 6.4 minutes and was not used.

4 Clock tree
============

The figures below are at the slow corner unless marked, with placement
parasitics, after the tree stage of each run.

==========================  ====================  ====================
Figure                      T6                    T7
==========================  ====================  ====================
Register clock latency      mean 947.0 ps,        mean 728.4 ps,
                            spread 466.4 ps (T5)  spread 86.6 ps
Register spread (fast)                            68.4 ps
Slice clock pins            661.3 to 709.3 ps     434.7 to 487.6 ps
Setup after repair          -507.1 ps             -271.6 ps
Setup TNS                   -1,303.5 ns           -1,104.3 ns
Hold after repair (fast)    -205.4 ps             -27.5 ps
Hold buffers                1,196 (T5)            868
Own cells                   67,892                69,243
==========================  ====================  ====================

The trunk's 16 leaves arrive within 37 ps of each other. The leaves drive
566 sinks, most of them clock gates, and 132 delay buffers bring the
branch means together at the fast corner.

The failing endpoints after the tree are 7,787 register inputs, 2,433
slice inputs, 25 clock-gate enables and 8 scan inputs. The worst of each
kind are listed in the table below.

========  ==========================================================  ======
Slack     Path                                                        Kind
========  ==========================================================  ======
-271.6    receive request queue head to ``u_slice0/rx_req_data``:     slice
          select, then four spine repeaters of 120 to 155 ps, each    input
          driving 200 um of lane and two drops to slice pins
-261.7    ``u_tap7`` message grant through four AND-OR stages of      D
          150 to 160 ps (unbuffered, 178 um each) to the middle's
          fill register, which is clocked 99 ps before the tap
-235.1    west return register to a receive reorder-buffer entry's    ENA
          gate, whose clock pin comes 242 ps before the register's
========  ==========================================================  ======

The placement after the tree is drawn below by ``scripts/layout_picture.py``
(slices grey at the top, flip-flops green). The columns of cells in the
spine are the bus repeaters, 200 um apart along each lane; the reorder
buffers stand at the ends and the request queues and fill link in the
middle.

.. image:: ../doc/figures/qpc_top_t7_cts.png

5 Routing
=========

The flow's global route of the clock-tree database (ten rounds, 56
minutes) kept 4,823 track units of overflow, against 1,329,044 in T6. The
layers are listed in the table below.

=====  ==========  ==========  ========
Layer  Resource    Usage       Overflow
=====  ==========  ==========  ========
M2     5,553,989   59.6%       3,032
M3     7,155,490   27.1%       1
M4     5,446,179   40.0%       1,262
M5     5,323,612   10.6%       3
M6     3,525,756   22.0%       498
M7     3,302,459   1.2%        27
=====  ==========  ==========  ========

Rounds 7 to 10 took 35 of the 56 minutes and left the overflow about where
six rounds had left it on the placement. With global-route parasitics,
setup read -939.8 ps (TNS -4,420 ns) and hold -27.4 ps at the fast corner,
against -867.3 ps and -187.7 ps in T6. The wire length is 5,221,552 um.

Detailed routing was started on the global-route database, first on six
threads beside the slice route of S9. After 35 minutes it had reached 30%
of its first pass at 26 GB, which would have taken more than four hours
for 15 passes, so it was limited to four passes. A run on ten threads
was stopped after the first pass, and the route was made again
on twelve threads, which gave the same first pass. Its figures are listed
in the table below.

=====  ===========  ==========
Pass   Violations   Time (min)
=====  ===========  ==========
0      40,535       63
1      9,278        94
2      6,185        27
3      966          16
=====  ===========  ==========

The whole route took 3 h 27 min at a peak of 32.1 GB. Of the 966
violations left, 267 are shorts, 410 end-of-line keep-outs, 97 metal
spacing and 77 cut spacing, on M2 to M4 for the most part. The wire length
is 5,039,553 um with 1,114,647 vias. By layer it is 1,870,345 um on M2,
1,117,038 on M3, 1,260,338 on M4, 322,804 on M5, 445,500 on M6 and 23,526
on M7.

6 Final layout
==============

The flow's final stage extracted the routed layout (87,026 nets, one RC
corner from the kit's extraction rules) and wrote the GDS with the slice
GDS of S8 merged. Its figures are listed in the table below.

==========================  ==========================================
Figure                      Final stage of T7
==========================  ==========================================
Setup (SS)                  -784.5 ps, TNS -3,741.6 ns
Hold (FF)                   -30.7 ps, TNS -5.1 ns
Hold (SS)                   -10.1 ps
Register clock latency      mean 738.9 ps, spread 112.2 ps (SS);
                            mean 471.8 ps, spread 88.8 ps (FF)
Slice clock pins            425.8 to 489.7 ps (SS)
Clock-pin slew              61.8 ps at most (SS)
Flow's own drop analysis    VDD 3.68%, VSS 3.54% (all M9 straps fed)
Own cells                   69,243 (33,198 buffers, 868 hold cells)
==========================  ==========================================

The worst setup path runs from a transmit request-queue entry to
``u_slice7/tx_req_data[211]``. Its select takes 249 ps behind a register
output of 393 ps slew, and then a wire buffer and three spine repeaters
take 184, 117, 224 and 248 ps, with a last wire of 121 ps into the slice
pin at a slew of 366 ps. The router laid the buses on M2 to M4, where the
placement estimate assumed the mean of M4 and M6 on the long runs. Only
23,526 um of wire is on M7. The setup figure with placement parasitics,
-271.6 ps, therefore rested on wiring that the router did not give.

7 Sign-off
==========

The sign-off command was run on T7 in parts with ``--only`` (function and
logic, layout, timing, decks), with the slice as its Liberty view of S8
and the slice GDS of S8 merged. The results are listed in the table below.
A check that fails is listed in ``signoff/pending`` with its figure.

==================  ========================================================
Check               Result
==================  ========================================================
lock, design        pass
goals               pass (bench figures)
levels              fail: the slice has no whole passing run
bench, coverage,    pass (15 bench runs, 100% of lines and branches, 30/30
mutants, gatesim    and 18/20 mutants, gate-level runs 22 of 22)
size                pass
structure           pass once APB write data above bit 7 was listed as
                    unread (the first run found those 24 inputs unlisted)
crossings           pass once the crossings were listed by scheme (the first
                    run found 210 unlisted)
equiv, rtl          fail: ``u_slice0/scan_in[0]`` to ``[7]`` differ, because
                    the top's own scan segment stands ahead of the first
                    slice on each chain
placement, grid,    pass
macros, power
ir                  fail: VDD 3.04%, VSS 2.66% against 2.0%, at the west
                    end's port-buffer strip
parasitics,         pass
corners
slack               fail: setup -784.5 ps (SS), output setup -207.9 ps
                    (``scan_out`` in the functional mode), hold -34.9 ps
                    (FF) and -18.2 ps (SS)
electrical          fail: slew over 320 ps on 9,032 pins at SS, worst 795 ps
routing             fail: 908 rule violations and 237 shorts by trace, no
                    opens, 828 of them at the end bands' inner edges; the
                    check reads the top tile by tile and ran 3 h 20 min on
                    one core (a first attempt was stopped after two hours)
sdc, constrained,   pass
exceptions
clocks              fail: port skew 63.0 ps at SS against 42 ps, one
                    reorder-buffer register of 3,009 port registers
lvs                 fail: 105 shorts, at the shorts that the detailed route
                    left (the first attempt ran out of memory at 18 GB
                    beside the other checks, the second took 25 minutes
                    alone)
drc                 fail: 11 rules on the 672 windows that the deck draws
                    from the die's 3,358 (a first attempt was stopped after
                    23 windows; the second ran alone on ten cores in
                    1 h 44 min), all at the edges of the end bands
                    (section 7.1)
==================  ========================================================

The routing check's wire lengths by layer confirm where the long wires
went: of 5.04 m of signal wire, 1.87 m lie on M2, 1.12 m on M3, 1.26 m on
M4, 0.32 m on M5, 0.45 m on M6 and 0.02 m on M7.

7.1 DRC
-------

The deck's markers beyond those of stock blocks are listed in the table
below. All of them lie where the global route left its overflow and the
detailed route its violations, at the inner edges of the end bands
(x = 1,383 to 1,386 um at the east end, x = 70 um at the west end).

==================  =======  ====================================
Rule                Markers  Where
==================  =======  ====================================
M4.AUX.3            62       east band edge, y = 21 to 82 um
M4.S.1              52       east band edge
M4.S.2              52       east band edge
V4.S.1-2-3          9        east band edge, one at (70.16, 31.74)
M5.S.2              8        east band edge
V3.S.2              5        east band edge
M3.W.1              4        east band edge
V5.S.1-2-3          3        east band edge
M5.AUX.3            2        east band edge
V3.W.1              1        (1385.00, 38.35)
V6.S.1-2-3          1        (1385.87, 25.46)
==================  =======  ====================================

The tool's own lines for two of the rules are quoted below.

.. code-block:: text

   fail rule/M4.AUX.3: 62 of 'M4 may not bend' at (1384.93, 21.05) in qpc_top,
        (1385.03, 21.05) in qpc_top, (1384.93, 22.68) in qpc_top and 59 more
   fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (1385.87, 25.46)
   note: the deck ran on 672 of the die's 3358 windows; --seed draws others
   note: 286514 markers lie in 19 rules that stock blocks break too, and are not judged

The flow's drop analysis of the final stage (3.68% on VDD) fed every M9
strap. The sign-off's figure of 3.04% is fed at the 369 bump points of
``signoff/qpc_top.power.toml``, with the slices' power taken from their
Liberty view only.

8 Open
======

- Setup on the spine, -784.5 ps routed against -271.6 ps after the tree.
  The long buses must be routed on M4 to M7 as the estimate assumed, and
  the lanes' repeaters must drive lighter drops. The fill message chain
  needs repeaters between the taps' AND-OR stages, and the middle's fill
  registers need their branch delayed to the taps'.
- Slew on the same wires (9,032 pins at SS).
- The top's own cells, 69,243 against the limit of 28,000, 11,910 of them
  added by the slew repair after placement.
- The drop at the ends of the die (3.04% against 2.0%).
- The stitching order at ``u_slice0``'s scan inputs, and the scan
  outputs' timing in the functional mode.
- The 966 routing violations and the DRC markers at the end bands' inner
  edges, where the buses of each end leave its band.
- Hanging the eight slice clock pins takes about four minutes a slice.
