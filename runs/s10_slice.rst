.. ===========================================================================
.. s10_slice.rst : slice run S10, the physical misses of S9
.. ===========================================================================

======================================
Run S10: the physical misses of S9
======================================

1 Change
========

S10 is the slice of the S9 RTL (commit 3a7bddd) with the flow of commit
169f791, built from synthesis to global route on three threads. Each change is
in the slice's own hooks and answers a miss that the sign-off found on the
routed S9. The causes were read from the S9 database with the sign-off's
slow-corner parasitics, which reproduce its figures exactly.

- Write-buffer lane gates (``cts_pre.tcl``). A gated net of at most eight
  flops gets no tree of its own, and its gate becomes an ICGx2.
- Slew (``cts_post.tcl``). Repair after the tree aims 20% inside the slew
  and capacitance limits.
- Port buffers (``place.tcl``). A port buffer that global placement left
  more than 100 um from its pin is moved to 60 um from it.
- Parasitic gap (``grt_post.tcl``, new). Slew and setup are repaired again
  on the global routes.

Detailed routing was not run. On three threads its first pass alone would
have taken about two hours (6 h 19 min of processor time in S9), and the
four passes about ten. The sign-off, which reads the final layout, was not
run either.

2 Causes
========

2.1 Write-buffer lane gates
---------------------------

The worst gate enables come from the stage-1 pointer, which fans out to
both write buffers. The capture clock at the gate arrived 139 ps before
the launch clock:

.. code-block:: text

    u_stage1.tx_stage2_pointer[0]_reg/CLK                          292.3
    place7867/Y (BUFx10, 93 loads)                                 538.8
    _43914_/A  wire delay 95.0 ps, slew 287.7 ps                   633.8
    u_bank0_write_buffer.g_entry[1].g_lane[30].u_gate_split0/ENA   993.8
    capture clock at the gate                                      153.0
    library setup time                                             -72.2
    slack                                                          -98.1

Each lane gate clocks one byte, four to eight flops after the 20 um split,
and the tree builder still put a root and a leaf buffer behind it. Its
flops then arrived near the register mean (280.9 ps), and the gate itself a
median 91 ps before it. The flops of the lanes launch with more than 440 ps
to spare, so the whole lane can be clocked later.

The same path met with 11.1 ps to spare after the tree, against placement
parasitics. Most of the difference lay on the branch of the pointer's
93-load net to ``_43914_``, whose wire delay was estimated at 33.7 ps and
came out at 95.0 ps. The repair after the tree therefore saw nothing to do.

2.2 Response outputs
--------------------

The output-queue grant copies launch ``tx_rsp_data`` through four cells
in 206 ps, and the budget leaves 215 ps from the mean. Their leaf buffer's
last stage took 73 ps, and ``g_grant[15]`` was clocked at 315.7 ps, 33 ps
after the mean. Two changes of the tree were tried on the S9 tree with
placement parasitics and then dropped. Moving the late registers onto the
net that feeds their leaf put them on a long wire with a slow clock slew
and gained nothing. A leaf buffer of their own gained at least 5 ps on 8
of 74 registers, and the load it added to the feeding nets made other outputs
later. The repair on the global routes is left to cover these paths.

2.3 Slew
--------

Of the 116 pins over the limit in S9, 14 are port wires. The others are
these:

- 53 enables of input-queue gate clones. One OA211x2 drives the 13 clones
  of an entry, which lie across 152 um of the slice.
- 12 test enables of output-queue gate clones, on a scan-enable buffer of
  83 loads.
- 37 pins of wide logic nets and other scan enables.

Placement parasitics showed none of them, so the repair after the tree
had nothing to do. The port wires belong to payload bits, whose flop and
both buffers cost the same wire length anywhere along the slice. The
buffer of ``pl_in_data[47]`` (``input909``) stood about 170 um from its pin
and gave 410 ps. In S9, 237 port buffers lay more than 100 um from their
pins after global placement.

2.4 Strap beside the east payload pins
--------------------------------------

``pl_out_data[887]`` enters on M6 at y = 21.904 um, and its output buffer
stood at x = 80 um. Near the edge the router took the net down to M4, on
the track through the M4 pad of the VDD via stack where the last M5 strap
(x = 163.51 to 163.63 um) meets the rail at y = 21.87 um. The short and
both bend markers lie on that pad. Every strap meets every rail in such a
stack, and each stack blocks the two M4 tracks next to the rail. Keeping
the band's M4 pins off those tracks left 801 slots for the 872 pins below
the macro row, so that change does not fit the die and was not kept.

2.5 Other routing violations
----------------------------

The other violations of S9 lie on high-fanout nets over the core's supply
vias, such as a scan-enable net (``net8130``) and a select net of 25
loads. They are what four passes left.

3 Result
========

The figures of S9 and S10 before detailed routing are listed in this
table, from the flow's own timing (both corners, setup at SS). Arrivals
and slews after the tree are at SS against placement parasitics.

===========================================  ======================  ======================
Figure                                       S9                      S10
===========================================  ======================  ======================
Gates driving their flops, ICGx2             0                       239
Lane-gate clock from the mean, median        -92.1 ps                -26.2 ps
Register clock-pin slew, worst               69.2 ps                 69.2 ps
Nets repaired for slew after the tree        11 (28 buffers)         45 (96 buffers)
Setup after the tree                         +0.04 ps                -1.9 ps, 2 endpoints
Hold after the tree                          -16.8 ps, 360 buffers   -23.4 ps, 176 buffers
Global route                                 534,233 um, 0 overflow  543,830 um, 0 overflow
Setup at global route, before its repair     -80.3 ps                -100.9 ps, -21.36 ns
Nets repaired for slew at global route       not run                 48 (75 buffers)
Setup at global route, after its repair      not run                 -25.1 ps, -1.03 ns
Slew and capacitance at global route         not run                 0 pins
Cells (taps aside)                           40,068, 12.8% SLVT      39,842, 13.8% SLVT
===========================================  ======================  ======================

Both final global-route databases were then routed again globally in a
session of their own, with the stage's layer settings but without its
pin-access step, and timed as the sign-off times them: slow corner,
function mode, committed SDC. The figures are listed in this table. S9's
worst setup reads -71.0 ps this way, against -80.3 ps in its own stage.

==============================  =========================  =========================
Figure                          S9                         S10
==============================  =========================  =========================
Setup                           -71.0 ps, 788 endpoints    -53.9 ps, 469 endpoints
Clock-gate enables              -71.0 ps, 137              -26.1 ps, 16
Lane data flops                 -4.7 ps, 4                 -5.3 ps, 6
Outputs                         -21.9 ps, 440              -15.6 ps, 361
Macro inputs                    -49.4 ps, 118              -53.9 ps, 60
Hold                            -12.4 ps, 828 endpoints    -24.7 ps, 1,975 endpoints
Slew over 320 ps                127 pins (10 port wires,   7 pins (2 port wires),
                                56 gate enables)           worst 445.8 ps
Lane-gate clock from the mean   -93.8 ps                   -27.6 ps
Register clock-pin slew, worst  96.5 ps                    105.4 ps
==============================  =========================  =========================

The lane gates are now clocked 66 ps later in the median after the tree,
and their flops 18 ps later. The worst setup path now runs into the macro
inputs, a group that S10 did not change. In the setup repair at global
route the S9 worst endpoint, ``g_lane[30].u_gate_split0/ENA``, was the
worst at -29.3 ps after the macro paths had been repaired, and left the
list of worst endpoints at -29.1 ps. Before its repair, S10 was 20.6 ps
worse at global route than S9. After the slew repair there, its worst
endpoint was the tag macro's write data (-83.3 ps), the group that missed
by 75.3 ps at the S9 sign-off.

The floorplan check passed on the S10 placement (10 checks, 8 chains of
1,042 or 1,043 flops). The scan shift simulation passed on netlists written
from the tree stage and from global route (``make check-scan-slice`` with
``SCAN_SLICE_NETLIST``): 8 chains, 8,337 scan flops, none off a chain.
The sign-off's early run on the placement (``--early``) passed lock, taps,
exceptions, constrained and sdc.

4 Detailed route
================

The global route of S10 was then routed on ten threads with the flow's
settings (``DETAILED_ROUTE_END_ITERATION`` 3, which ran three passes
here) and taken through fill and the final stage to GDS. The detailed
route took 1 h 45 min. Its
violations after each pass are listed in the table below against S9.

=====  ==========  ==========
Pass   S9          S10
=====  ==========  ==========
1      14,209      1,716
2      1,793       1,052
3      1,257       16
4      36          not run
=====  ==========  ==========

The routed S10 has 79,015 instances, 39,674 of them without fill, taps
and ties, and 467,647 um of wire. Its sign-off timing is in
section 5.

5 Sign-off timing
=================

The sign-off's timing checks (``--only slack,electrical``, extracted
parasitics, both modes, three corners) were run on the final database of
S10. The figures are listed in the table below against S9.

==================================  ========================  ========================
Figure                              S9                        S10
==================================  ========================  ========================
Setup, func, SS                     -98.1 ps, 727 endpoints   -22.1 ps, 146 endpoints
Output setup, func, SS              -24.4 ps, 335 outputs     -19.3 ps, 271 outputs
Hold, SS                            -17.2 ps                  -24.0 ps, 1,757 endpoints
Hold, FF                            -21.7 ps                  -25.4 ps, 1,063 endpoints
Slew over 320 ps, SS                116 pins, worst 413 ps    5 pins, worst 358 ps
==================================  ========================  ========================

Setup now misses by 22.1 ps, within the 42 ps of the placement target,
at the stage-1 issue pointer into a data macro's read address
(``u_tx_input_queue.issue_q[0]_reg`` to ``u_bank0_data0.u_macro/raddr_in[3]``).
The outputs miss at the grant copies to ``tx_rsp_data``, as in S9. Hold
misses at SS at the request and payload inputs against the input minimum
of budget version 1 (``tx_req_data[246]``), and at FF on a scan hop in the
output queue (``line_q[95]`` to ``grant_q_reg/SI``). The slew misses are
five pins at SS, worst at ``output2589/A``.

6 Other sign-off checks
=======================

The layout, routing and deck checks were then run on S10 in parts with
``--only``. Their results are listed in the table below.

==================  ========================================================
Check               Result
==================  ========================================================
placement, grid,    pass
macros
power               pass: 115.3 mW at TT on the workload, 100% of pins
                    annotated
ir                  pass: VDD 0.91% (6.37 mV at a macro's write-clock
                    buffer), VSS 0.70%, against 1.0%
routing             fail: 8 M3 spacing violations to VDD and one M3 short
                    to VDD (``_01093_`` at (12.33, 35.91) um), no opens
lvs                 fail: the same short
drc                 no marker beyond stock blocks' on the 36 of 170 windows
                    that the deck draws; the check failed only because the
                    pending row of S9's two M4.AUX.3 markers had nothing
                    under it, and the row is removed
clocks              not finished: stopped after 62 minutes on one core,
                    with the functional slow corner done and the shift
                    slow corner in progress (S7's whole check took
                    38 minutes); passed in the whole run of section 6.1
==================  ========================================================

6.1 Whole run
-------------

``make signoff-slice`` then ran every check of ``signoff`` on S10 in one
run (48 minutes, beside the top's stages). The build came from the stage
cache of S10, whose flow files are those of main. Its last line was::

  SIGNOFF OPEN qpc_slice (not signed off): 23 passed; open: routing, lvs,
  slack, electrical, record; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults

Every open item is a pending row with the figure of sections 5 and 6. The
checks that had not run on the S10 netlist passed: structure (7 of 7),
crossings, equiv (6 of 6), rtl (6 of 6), gatesim (22 of 22), coverage,
bench and mutants. The clocks check passed 10 of 10 items: port skew 33.6 ps
at SS, 34.3 ps at TT and 35.5 ps at FF (limit 42 ps, 5,311 port
registers), and a clock-pin slew of 39.1 ps at TT (limit 60 ps, 8,337
pins). The record check failed only because ``runs/signoff.csv`` had no
row for the slice. A second whole run with ``--record`` wrote the slice's
20 figures there, and the pending row of the record is removed. That run
itself ended in SIGNOFF FAIL, because the record row was still listed
when it started and nothing failed under it any more.

A third whole run, on the same database after the top's sign-off (record
of run T12, section 7), gave the same figures and compared them with the
recorded row, which its record check passed (22 of 22 figures)::

  SIGNOFF OPEN qpc_slice (not signed off): 24 passed; open: routing, lvs,
  slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults

7 Open
======

- The S9 rows of the pending list that no S10 run has replaced stand.
- The top and flat timing of runs before T12 use the views of S8.
- The response outputs have no change of their own (section 2.2).
- The strap beside the east payload pins is unchanged (section 2.4). The
  output buffers now lie within 100 um of their pins, so the nets reach
  the edge elsewhere, but whether the short goes needs a detailed route.
- The other routing violations were not studied further (section 2.5).
- Hold is worse: -23.4 ps after the tree with half the hold buffers, and
  -24.7 ps on 1,975 endpoints at global route against -12.4 ps on 828 in
  S9. Every one of them is an input captured by an input-queue or payload
  register against the 25 ps input minimum, the group of the pending hold
  row. The hold repair after the tree stopped at 176 buffers, against 360
  in S9.
- The worst register clock-pin slew at SS rose to 105.4 ps, and the 99th
  percentile from 28.3 to 52.4 ps. At global route 18 clock pins lie over
  60 ps at SS, among them the flops of one lane gate and a tag macro. The
  sign-off's limit of 60 ps at the typical corner is met (section 6.1).
- A first S10 try pulled every port buffer to within 12 um of its pin.
  Global routing then still overflowed in 180 gcells after 25 extra
  passes, at the side-edge corners under the macro row, and was stopped.
- The stage stamps of the slice flow did not list ``grt_post.tcl``, so a
  change to it alone did not start global routing again. The route stamp
  lists it since commit bb6de5d.
