.. ===========================================================================
.. s11_slice.rst : slice run S11, the slice of revision 1
.. ===========================================================================

========================================
Run S11: the slice of revision 1
========================================

1 Change
========

S11 is the slice of revision 1 (RTL of commit 5fa2247, the slice RTL of the
second freeze) with the flow of that commit, built from synthesis through
global route on six threads and detailed routing on ten. The revision
changes the slice's return interface (Ifakara-QPC specification, sections
4.4 and 4.7): the announce, its sequence tag, the cancel and the head's
valid leave from registers, and the output queue's head entry drives the
response pins with no multiplexer after it. The grant copies of S10, at
which S10 missed its outputs, are gone.

The flow changes answer the misses of S10 at their causes where one was
found:

- Setup at the stage-1 issue pointer into a data macro's read address. The
  input queue keeps one-hot copies of its issue pointer in flops, so the
  candidate select no longer passes a decoder behind a pointer net of 20
  loads (RTL, ``qpc_input_queue``).
- Hold at the input pins. A load pin that the hold repair leaves gets a
  delay buffer of its own when its own setup slack covers it
  (``hold_loads.tcl``, after the repair of the tree stage).
- Slew. Repair at global route aims 30% inside the limit, not 20%.
- The M3 spacings and the short to VDD that S10's router left after its
  fourth pass. Routing may now run up to the eighth pass.
- Slice port budgets of the revision (Slice port budgets, section 4.3):
  the new outputs take the response budget of 600 ps, and the response
  grant, which now drives the queue's shift, has 290 ps.

2 Results before detailed routing
=================================

The flow's own figures are listed in the table below against S10, at the
slow corner for setup and over both corners for hold.

===========================================  ======================  ======================
Figure                                       S10                     S11
===========================================  ======================  ======================
Cells after synthesis                        not recorded            31,479 (7,245.7 um2)
Utilisation at the floorplan                 52.6% (check-levels)    52.1% (floorplan log)
Setup at placement (ideal clocks)            not recorded            +5.9 ps, issue pointer
                                                                     to a macro's read enable
Hold buffers after the tree                  176                     4,158, and 11 at single
                                                                     load pins
Setup after the tree                         -1.9 ps                 -14.7 ps, receive mask
                                                                     inputs
Hold after the tree                          -23.4 ps                -15.4 ps, transmit data
                                                                     inputs
Global route                                 543,830 um, 0 overflow  539,717 um, 0 overflow
Setup at global route, before its repair     -100.9 ps, -21.36 ns    -63.4 ps, -6.82 ns
Setup at global route, after its repair      -25.1 ps, -1.03 ns      -16.3 ps, -0.08 ns
Hold at global route                         -24.7 ps                -15.2 ps
===========================================  ======================  ======================

The outputs of the revised interface left the slice with 75 to 94 ps to
spare at placement (``tx_rsp_data[0]`` 74.7 ps, ``tx_rsp_announce``
93.6 ps, ``tx_rsp_cancel`` 88.3 ps, ``tx_rsp_valid`` 80.5 ps), and the
grant's paths into the output queue 101 ps. The sign-off's early run on the
placement (``--early``) passed lock, taps, exceptions, constrained and sdc,
with 39,804 timed endpoints.

3 Input hold against budget version 1
=====================================

The per-pin delay buffers mended almost nothing (11 buffers after the tree,
74 in a trial on S10's tree). Every input-queue pin that misses hold has
too little setup slack for one buffer, because the window between the two
checks at an input is narrow. An input launched at the mean clock arrival
with 685 ps of maximum and 25 ps of minimum delay meets a capture register
whose clock the tree delivers at about 290 ps. The 5% early and late
derates then take about 30 ps of that latency from each check, and the
clock path from the mean's reference is not shared, so no pessimism is
given back. On S11's tree, the transmit input queue's registers arrived at
270 to 306 ps at SS against a register mean of 289 ps. A register clocked
early misses setup, one clocked late misses hold. On S10's tree the sum of
the two slacks was 9.7 ps at the worst of the 1,623 pins under the hold
margin. A shift of
the clock helps one check only by taking from the other.

The window widens only with the early times of budget version 2. Flat
timing measured every request, grant, fill response, configuration and
reset input arriving at least 44 ps after the mean clock (75 ps for the
request data), against the 25 ps of version 1 (run F2, per-port table).

4 Detailed route
================

Detailed routing left 8,132 violations after its first pass and 1,276
after its second (S10: 1,716 and 1,052), slower than S10 beside the top's
runs on the same machine. The third pass stood at 886 violations at 80%
when the kernel's out-of-memory killer stopped it, 1 h 56 min after the
start (17.3 GB peak, with about 30 GB taken by power-grid analyses of the
top at the same time). A second detailed route, started from a
global route that repeated the first one's figures exactly, was stopped by
hand in its first pass when the other runs took the memory again.

The third detailed route ran from the stage cache's global route on twelve
threads, with the top's placement and tree beside it on four, and ended
clean after seven passes in 1 h 47 min (17.6 GB peak). The violations
after each pass, by the router's count at the pass's end (DRT-0199, which
reads 13,159 where the progress line of the first pass reads 8,132), are
listed in the table below against S10.

=====  ==========  ==========
Pass   S10         S11
=====  ==========  ==========
1      1,716       13,159
2      1,052       1,637
3      16          961
4      not run     21
5      not run     4
6      not run     4
7      not run     0
=====  ==========  ==========

The routed S11 has 464,788 um of wire (S10: 467,647 um). The final stage
and the GDS followed with the flow's settings (``make slice-final``).

5 Sign-off of the routed slice
=============================

A whole ``signoff`` run on the routed S11 (``make slice-final``, six
threads, 66 min beside the top's runs) ended as below. Every miss of S10
that was a layout fault is gone: routing, LVS, slew and the outputs pass,
and the pending rows of those misses failed only because nothing failed
under them any more::

  SIGNOFF FAIL qpc_slice (not signed off): 24 passed; failed: routing,
  lvs, slack, electrical, record; not applicable: frozen, antenna,
  rebuilt, levels, faults

The figures are listed in the table below against S10.

==================================  ========================  ========================
Figure                              S10                       S11
==================================  ========================  ========================
Setup, func, SS                     -22.1 ps, 146 endpoints   -20.8 ps, 39 endpoints
Output setup, func, SS              -19.3 ps, 271 outputs     met
Hold, SS                            -24.0 ps, 1,757 endpoints -14.2 ps, 1,375 endpoints
Hold, TT                            -19.5 ps                  -9.4 ps, 546 endpoints
Hold, FF                            -25.4 ps, 1,063 endpoints -8.4 ps, 770 endpoints
Slew over 320 ps, SS                5 pins, worst 358 ps      none
Routing                             9 violations, 1 short     clean
LVS                                 1 short                   clean
Clocks (port skew, clock-pin slew)  pass                      pass (10 of 10)
Static drop                         0.91% (VDD)               pass
==================================  ========================  ========================

The setup miss runs from the stage-1 bank index through the tag compare
and a buffer tree of 112 loads into the transmit output queue
(``u_stage1.bank0_stage2_index[3]_reg`` to
``u_tx_output_queue.g_entry[0].line_q[247]_reg``). The hold misses are the
inputs of section 3 and ``rst_n`` at FF, all against the 25 ps input
minimum of budget version 1. The record check failed because the
synthesised cell count (31,469) and cell area (6,037.9 um2) have moved
from the S10 row of ``runs/signoff.csv``.

6 Threshold-swap ECO
====================

The three threshold flavours of an ASAP7 cell share one layout, so the
setup miss is closed on the routed database by swapping cells to SLVT,
which moves no wire (``flow/slice/eco.tcl``, ``make slice-eco``). The ECO
reads the sign-off's own extraction of each corner and the port budgets,
and its starting slack equals the sign-off's (-20.8 ps). Each round swaps
the two slowest stages of every path under 3 ps, from the endpoint back to
its launching register, and a swap that leaves a hold path under 2 ps at
any corner is undone. Paths from the input ports are left out, because
their window between setup and hold is narrow (section 3). Five rounds
swapped 75 cells and undid none::

  eco: before                       setup SS    -20.8 ps  hold SS   -13.8  TT    -9.3  FF    -8.4 ps
  eco: round 0, 66 paths, 56 swaps  setup SS     -1.5 ps  hold SS   -13.8  TT    -9.3  FF    -8.4 ps
  eco: round 3, 3 paths, 4 swaps    setup SS     -0.3 ps  hold SS   -13.8  TT    -9.3  FF    -8.4 ps
  eco: after                        setup SS     -0.3 ps  hold SS   -13.8  TT    -9.3  FF    -8.4 ps

The last -0.3 ps (-0.5 ps in the sign-off) is an input path
(``rx_req_mask[23]`` into an input-queue register through its port buffer
and a hold buffer), inside the window of section 3. The GDS of the ECO is streamed from its DEF by the flow (flow
variant ``eco``), and the sign-off configuration now names it.

A whole ``signoff`` run with ``--record`` on the ECO's database (four
threads, 80 min beside the top's runs and CI) ended as below, with the
slack check open under the two rows of budget version 1 and every other
check passed::

  SIGNOFF OPEN qpc_slice (not signed off): 27 passed; open: slack; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are listed in the table below. The 20 figures of the run are
recorded in ``runs/signoff.csv``.

==================================  =====================================================
Figure                              S11 with its ECO
==================================  =====================================================
Setup, func, SS                     -0.5 ps, 1 endpoint (``rx_req_mask[23]``)
Hold, SS, TT, FF                    -14.2 ps (1,375), -9.4 ps (546), -8.4 ps (770)
Slew, capacitance, fanout           pass
Routing, DRC, LVS                   pass
Static drop                         VDD 0.77%, VSS 0.81% (limit 1.0%)
Port skew, SS, TT, FF               25.5, 26.2, 27.2 ps (limit 42 ps, 5,257 registers)
Clock-pin slew, TT                  50.9 ps (limit 60 ps, 8,303 pins)
Power, TT, workload                 115.1 mW
Die area                            16,082 um2 (goal 16,800 um2)
Wire                                464,788 um
==================================  =====================================================

The hand-off views of the slice were built from the ECO's database
(``make views-slice``, about 9 min on four threads) and checked with
``scripts/check_views.py``, 11 of 11 rules passed: the 3,952 LEF pins are
in the Liberty cell of each corner and in both netlists, both modes' SDC
read on the netlist without a warning, and the 40,856 nets of each SPEF
are all in the netlist.

7 Open
======

- Input hold at budget version 1 (section 3): -14.2 ps at SS over 1,375
  endpoints, left to budget version 2. The last -0.5 ps of setup lies on
  one of those inputs.
- The ECO of this record was run with the settings of ``make slice-eco``
  on the parasitics of the whole sign-off run of section 5. The make
  target, which takes them from its own ``--only parasitics`` run with
  ``-D variant=base``, was later run on the routed S11 (commit 9ddd4f6):
  it swapped the same 75 cells, and its final database, netlist and DEF
  are equal byte for byte to those of this record. The whole chain from
  a clean build, routing included, has not been run.
