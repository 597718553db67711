.. ===========================================================================
.. t2_top_route.rst : top run T2 from placement towards GDS
.. ===========================================================================

=====================================================
Run T2: top repeaters, clock tree and global route
=====================================================

1 Result
========

The top was placed again from its IO placement, given its clock tree and
routed globally, with the slice views of run T1 (placed slice, temporary
clock tree). The run stopped at global route, which overflows by about
four million track units on the horizontal layers (section 4). Detailed
route, fill, extraction and GDS were not run (section 6). Timing is at
the slow corner for setup and at the fast corner for hold, with the repair
margins of the flow (hold 10 ps).

The figures of each stage are listed in this table.

==================  ==========  ===========  ==========  ============  ===========
Stage               WNS (ps)    TNS (ns)     Hold (ps)   Hold TNS      Own cells
==================  ==========  ===========  ==========  ============  ===========
Placement, before   -495.2      -512.8       -           -             57,158
Placement           -566.6      -180.0       -64.9       -12.3 ns      46,862
Clock tree          -643.5      -611.3       -54.8       -8.5 ns       54,498
Global route        -1,229.1    -2,690.1     -69.8       -18.7 ns      56,055
==================  ==========  ===========  ==========  ============  ===========

Own cells leave out the slices, taps and fill. Placement figures use ideal
clocks, the later ones the built tree. The worst setup endpoint at the
clock tree is a scan hop (section 3), and next come the rst_n recovery
check (section 5) and the spine paths of run T1. At global route the
parasitics include the overflow's detours, and the 1,557 buffers added
there for the scan hops raise the cell count.

2 Repeaters at placement
========================

The placement before this run had 31,641 buffers among its 57,158 cells.
They came from repair_design, which strings repeaters at their
delay-optimal spacing along every long net whatever its slack, about 90 um
on the top's wire estimate. The spine carries 6,144 point-to-point return
and fill wires of 300 um on average from the slices to the middle, and
about 900 request and configuration wires that run to all eight slices.
The timing-driven placer also kept its own trial buffering. With that
buffering left virtual (``GPL_KEEP_OVERFLOW = 0``), repair_design alone put
29,200 buffers on the same nets, so the number did not come from buffering
twice, and neither the longest segment (``-max_wire_length`` of 200 or
2,000 um) nor the smallest repeater changed it by more than 3%.

``resize.tcl`` strings the spine nets before repair_design, one BUFx12f
every 200 um along the row, and gives a single-drive logic cell at the head
of such a net its x2 to x4 twin. By the delay per length of such a line,
200 um costs about 5% of the wire delay of the optimal 90 um. Nets with
more than 64 loads (the reorder buffers' head pointers, ``scan_en``) get
the placer's timing-driven buffer trees, because a slew-only repair strung
the head pointer through a chain of 80 buffers and missed by 2.3 ns.
The placement log shows the counts:

.. code-block:: text

   [INFO FLW-0931] 12611 repeaters on 5296 nets, every 200 um
   [INFO FLW-0932] 1346 net drivers upsized
   [INFO FLW-0933] 43 wide nets rebuffered
   [INFO RSZ-0038] Inserted 3926 buffers in 1475 nets.

The worst slack moved from -495 to -567 ps at the ``rx_req_ready`` port,
while TNS fell from -513 to -180 ns. The top's own logic and port buffers
number 29,450 before any repair, so the 28,000 of the limits cannot be met
with this RTL, and the 21,376 buffers after placement still include 3,969
port buffers.

3 Clock tree
============

The tree is built by the flow's clock_tree_synthesis with BUFx4, BUFx8 and
BUFx12f in LVT, clock wires estimated on M5 and the tool's own sink
clustering. It balances the top's registers against the slices' clock tree
delay from their Liberty view (max_clock_tree_path 628 ps at the slow
corner), so the top registers are clocked after the slice pins through 220
delay buffers. Three steps were added after the first trees, each for a
cause found in the reports:

- Sink clusters of 20 registers and 40 um left leaves driving 75 fF, since
  the flops of one gated branch spread over 400 um, and 3,950 clock pins
  had over 60 ps of slew at the slow corner. The tool's own clustering
  leaves 188, the worst at 127 ps.
- The macro branch ended on the slice clock pins with 110 to 250 ps of
  slew. A BUFx12f right below each pin drives it alone (17 to 24 ps).
- Hold repair stopped at its buffer limit (12,438 buffers, still -195 ps)
  because nearly every hold miss ran between branches of different clock
  gates. The gated branches' mean latencies lay 80 ps apart at the fast
  corner, and the scan chains, stitched by location, hopped between
  branches at 4,800 flops. ``cts_post.tcl`` now tops up each early branch
  with delay buffers ahead of its clock gate (69 buffers, means within
  685 to 698 ps), and ``cts_pre.tcl`` threads each chain again branch by
  branch (27 branches a chain). Hold repair then used 11,551 buffers, and
  with the HB delay cells freed for it, 5,046 cells.

The clock figures at the end of the stage are listed in this table.

=====================  =============  =============
Figure                 Slow corner    Fast corner
=====================  =============  =============
clk register latency   1,148 ps mean  691 ps mean
clk register spread    122 ps         77 ps
Slice clock pins       441 to 536 ps  273 to 319 ps
pclk register latency  235 ps mean    136 ps mean
pclk register spread   25 ps          21 ps
Clock-pin slew, max    127 ps         
Clock cells            2,334
Hold cells             5,046
=====================  =============  =============

The remaining hold misses (-54.8 ps at the fast corner) lie on short paths
from the slices' status outputs to the top's counters and credit
registers, and on input ports against the mean clock arrival. Regrouping
the chains lengthened the hops between branches. 312 of them were buffered
for slew before global route (1,557 buffers), and the longest still fail
setup in the flow's own mode, which times the scan inputs at 840 ps
(-643.5 ps).

4 Global route
==============

The first trial of detailed-router pin access stopped at every slice pin
(DRT-0073). ``write_abstract_lef -bloat_occupied_layers`` covers M1 to M6 of
the slice with one block that also covers the 1,764 pins on its lower edge
and the 2,176 payload pins on its sides. ``slice_access.tcl`` redraws the
block as a core and a ring, with a notch at each pin (the pin plus 0.1 um
each side, 0.3 um deep), and ``slice_open.tcl`` reads the slice master
again from that LEF, since the database cannot drop a master's
obstructions. Pin access then passes.

Global routing on M2 to M7 overflows on the horizontal layers, by this
report of the first route:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)  Max H / Max V / Total Overflow
   M2      4860126    3978151   81.85%     249 /   1 / 2511831
   M3      6200813     899652   14.51%       4 / 207 /  172278
   M4      4734079    2263070   47.80%     123 /   1 /  859150
   M5      4613764     344763    7.47%       1 / 140 /  128354
   M6      3065578     999162   32.59%      34 /   1 /  283339
   M7      2862304      94426    3.30%       0 /  59 /   43840
   Total  26336664    8579224   32.58%     411 / 409 / 3998792

Of the overflow in the 20,000 markers of the congestion report, 83% lies
between 90 and 130 um in y, at the top of the spine and on the slices'
lower edge. The eight slices bring
14,100 pins down to that edge, and the return and fill buses of four slices
meet at the middle of the spine. The slices' obstructions leave no
horizontal track above the spine, so the horizontal demand takes nearly
all of the spine's horizontal capacity. Overflow rounds took over eight
minutes each and started again once the router dropped the clock nets'
rules, so the flow keeps the first route (``-congestion_iterations 0
-allow_congestion``). A route of this kind cannot be finished in detail.
The spine needs either fewer parallel buses at its middle (return and
fill data merged slice by slice on the way, so that one bus of each kind
passes each point) or more horizontal layers than M2, M4 and M6.

With global-route parasitics, which include the detours, the worst setup
path, the receive request broadcast from the east end to u_slice0, misses
by 1,229 ps.

5 Constraint finding
====================

rst_n and presetn get their input delay through ``at_mean_arrival``, which
adds the reference register's latency (1,154 ps) to it, while their
``set_max_delay -ignore_clock_latency`` of one period counts from the port.
The reset synchroniser's flops then miss recovery by about 730 ps whatever
the wire. Giving these two ports their input delay against the plain clock
(``set_input_delay -clock clk`` and ``-clock pclk``) keeps the bound and
removes the miss.

6 Not finished or not checked
=============================

The stages after global route were not run. ``make top-route``,
``top-final`` and ``top-gds`` exist and restart from the saved database of
the stage before, but have not been exercised, so ``6_final.odb``,
``6_final.gds``, ``6_final.v`` and ``6_final.spef`` do not exist. Until
the slice GDS exists, ``top-gds`` writes the top's own GDS with the slice
cells empty (``GDS_ALLOW_EMPTY``).

These items were not checked or stay open:

- Hold at the fast corner misses by 69.8 ps after global route, on the
  short paths from slice status outputs and on input ports.
- The slice views are those of the placed slice with a temporary tree
  (clock tree path 397 to 628 ps). The routed slice's views will move the
  balance point of the top's tree.
- The notches of the opened slice abstract let the top's wires reach up
  to 0.3 um into the slice next to its pins. Whether the slice's own
  layout keeps that space clear was not checked, and neither were DRC, LVS
  or the drop analysis.
- The flow times the scan inputs at the functional period, so the scan
  hops' setup misses stand in its figures but not in sign-off's modes.
- No layout picture of the congestion was made; the figures above come
  from the router's reports.
