.. ===========================================================================
.. s13_t22_t23.rst : runs S13, T22 and T23, the fifth freeze laid out again
.. ===========================================================================

===========================================================
Runs S13, T22 and T23: the fifth freeze laid out again
===========================================================

1 Change
========

S13 and T22 lay out the RTL of the fifth freeze (Ifakara-QPC flow runs,
section 2.5) at both levels from an empty build directory. Two inputs
differ from S12 and T21:

- The slice constraints select budget version 2 (Slice port budgets,
  section 6): the inputs that the top launches have a minimum delay of
  55 ps (requests, grants, configuration) or 45 ps (fill responses) in
  place of 25 ps. The slice's sign-off configuration carries the same
  minimum delays.
- At the top's placement, an x1 scan flop whose output net spans more
  than 40 um takes its x4 twin (``resize.tcl``, FLW-0983). The resizer
  may not size scan flops, which stay outside its cell set so that
  synthesis maps none, and T21's worst path began at an ``SDFHx1`` that
  drove 39.9 fF at global route (243 ps from clock to output, 516 ps of
  slew).

The slice was built by ``make slice-eco`` (eight threads, detailed route
on ten). The top was built through global route by ``make top-grt`` on
four threads with the views of S13's tree (``SLICE_DB`` set to its
``4_cts.odb``), so that it could start 15 minutes into the slice's run.
``make signoff-top-build`` takes the views of the final slice from
synthesis on.

2 Slice run S13
===============

S13 had 31,384 cells after synthesis (7,224.1 um2), as S12. The tree's
hold repair inserted 3,860 buffers at 2,980 endpoints. Setup at global
route was -118.2 ps before its repair and 0.0 ps after it (S12: -81.6 and
-14.4 ps), with hold at -18.6 ps and no overflow. Detailed routing ended
clean after seven passes (12,918, 1,707, 1,147, 45, 11, 4 and 0
violations) in 53 min at a peak of 17.1 GB. The flow from synthesis through
the threshold swaps took 83 minutes beside the top's run.

The threshold-swap ECO (``make slice-eco``) swapped 147 cells to SLVT and
one back for hold, and one driver for slew::

  eco: before                       setup SS    -28.1 ps  hold SS    -9.0  TT   -12.4  FF   -17.6 ps
  eco: round 0, 218 paths, 125 swaps setup SS     -8.6 ps  hold SS    -9.0  TT   -12.4  FF   -17.6 ps
  [INFO FLW-0981] 147 cells swapped to SLVT, 1 swapped back for hold
  [INFO FLW-0982] 4 pins near the slew limit, 1 drivers swapped to SLVT
  eco: after                        setup SS      3.1 ps  hold SS    -9.0  TT   -12.4  FF   -17.6 ps

A whole ``signoff`` run on this database (four threads, beside the top's
runs) passed 28 checks and left slack open: hold misses at the payload
inputs against their 25 ps minimum and at one internal path, from the
receive and transmit MSHRs' message data into the message queue, where
a leaf clock buffer behind a long input wire clocks the message queue
61 ps late::

  fail hold/func/SS: -0.013569 ns (at least 0), pl_in_data[950] to payload_data_q[950]_reg/D; 46 of 18278 endpoints miss
  fail hold/func/TT: -0.015573 ns (at least 0), pl_in_data[950] to payload_data_q[950]_reg/D; 74 of 18278 endpoints miss
  fail hold/func/FF: -0.018838 ns (at least 0), pl_in_data[950] to payload_data_q[950]_reg/D; 377 of 18278 endpoints miss
  SIGNOFF OPEN qpc_slice (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Budget version 2 removed the request inputs from the misses: at version 1
S12 missed at 1,267 endpoints at SS, 546 at TT and 885 at FF.

2.1 Hold ECO
------------

A second ECO stage (``flow/slice/eco_hold.tcl``, after the threshold
swaps in ``make slice-eco``) reads the swapped database with the same
extraction and gives each endpoint that misses hold by more than -3 ps
at any corner, and keeps at least 40 ps of setup at SS, a ``BUFx2`` cell
before its D pin, in up to four rounds with timing brought up to date
between them. The fillers are removed, every other cell is locked, the
buffers are legalised into the gaps, the nets they cut lose their wires,
and an incremental global route and a detailed route take those nets
only. The fillers are then placed again and joined to the supplies::

  eco_hold: before                   setup SS      3.1 ps  hold SS    -9.0  TT   -12.4  FF   -17.6 ps
  eco_hold: round 1, 618 buffers     setup SS      3.1 ps  hold SS     1.2  TT     2.8  FF    -6.2 ps
  eco_hold: round 2, 160 buffers     setup SS      3.1 ps  hold SS     2.2  TT     3.5  FF    -5.7 ps
  eco_hold: round 3, 2 buffers       setup SS      3.1 ps  hold SS     3.3  TT     4.8  FF    -5.7 ps
  eco_hold: after                    setup SS      3.1 ps  hold SS     3.3  TT     4.8  FF    -5.7 ps
  [INFO FLW-0984] 780 hold buffers inserted, 21 endpoints left for setup

The largest move of a buffer in legalisation was 2.4 um. The detailed
route ended clean after seven passes (1,726, 984, 977, 18, 2, 2 and 0
violations) in 69 minutes on six threads, 16.8 GB at its peak; its pin
access alone took 5.5 minutes. The first sign-off attempt on it failed
the grid check, with 77,858 supply pins of the new buffers and fillers on
no net, which the stage now mends with ``global_connect``.

2.2 Final pass
--------------

``make slice-eco`` then streams the GDS, extracts the slice again with
the sign-off's own extraction (``--only parasitics``), and runs the
threshold-swap stage once more on that extraction. The stage now also
has hold swaps, switched on for this pass alone: each endpoint within
5 ps of a hold miss at any corner takes the slower twin (SLVT to LVT,
LVT to RVT) of the first cell back from it, its launching register
included, whose paths at SS, the register's own data pins among them,
keep the 3 ps setup margin. In S13 the extraction of the sign-off run
on the hold-buffered database (2.3) served in place of the recipe's own
``--only parasitics`` run, with the same tool on the same database::

  eco: before                       setup SS     -0.2 ps  hold SS     3.1  TT     4.7  FF    -2.3 ps
  eco: round 0, 7 paths, 6 swaps    setup SS      3.3 ps  hold SS     3.1  TT     4.7  FF    -2.3 ps
  eco: hold round 0, 357 swaps      setup SS   -998.4 ps  hold SS     5.0  TT     5.8  FF     2.4 ps
  [INFO FLW-0985] 376 cells swapped to a slower threshold for hold

The setup figure of that session after the hold swaps is wrong: a new
session on the written database with the same extraction reads +3.16 ps
at SS, as with the reading of S12's ECO session (record of runs T20 and
T21, section 3). The cause was not found. A first try without the
register's own data pins in the check swapped capture registers to RVT
and read -4.27 ps in a new session; that database was not used.

2.3 Sign-off
------------

A whole ``signoff`` run on the hold-buffered database, before the final
pass, failed the grid check (the supplies, since mended) and slack:
setup -0.16 ps at one endpoint (``candidate_select[2]`` into a macro's
read address), hold -1.3 ps at SS at four request-input registers and
-2.3 ps at FF at three output-queue registers. It was stopped once those
were known; its LVS passed.

The whole run on the final database (ten threads) ended as below::

  FAIL  slack        35 of 37 items passed, 84 s
        fail setup/func/SS: -0.000825 ns (at least 0), rx_req_data[205] to u_rx_input_queue.g_entry[2].data_q[205]_reg/D; 5 of 18278 endpoints miss, by 0.002081 ns in all
        fail pending/hold/*: nothing fails under the pending row qpc_slice:slack:hold/*: remove the row
  PASS  drc          3 of 3 items passed, 454 s
  PASS  routing      6 of 6 items passed, 502 s
  PASS  gatesim      22 of 22 items passed, 855 s
  SIGNOFF FAIL qpc_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Hold is met at every corner (+0.7 ps); setup misses by 0.8 ps at five
request-input registers (the worst's capture register is an RVT
``SDFHx1``, clocked at 225.3 ps at SS, 53.9 ps before the register that
the sign-off takes as its reference for the port budgets). The final
pass's own session reads these port paths against a clock reference
about 4 ps from the sign-off's (hold at SS +3.1 ps there, -1.3 ps in the
sign-off), so its 3 ps setup margin did not hold for them. The pending
row of the hold miss was replaced by one for this setup miss; with it the
slack check alone (``--only slack``) reads OPEN, and a second whole run
with it and ``--record`` (ten threads) ended::

  OPEN  slack        35 of 36 items passed, 138 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN qpc_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace those of S10 in ``runs/signoff.csv``. Static IR drop is
0.77% (VDD) and 0.66% (VSS) at 115.0 mW, and the mutants, bench,
coverage, DRC, LVS and routing checks pass.

3 Top run T22
=============

T22 placed 1,684 scan flops as x4 (FLW-0983). Its flow figures are listed
in the table below against T21. Setup is at SS, hold at FF and SS,
overflow in track units.

==================================  ====================  ====================
Figure                              T21                   T22
==================================  ====================  ====================
Slice views to global route         S12 routed, ECO       S13 tree
Setup after the tree                -122.5 ps, -39.3 ns   -71.3 ps, -23.2 ns
Hold after the tree, FF / SS        -30.2 ps / not kept   -15.1 ps / -17.0 ps
Setup at global route               -282.5 ps, -346.1 ns  -298.5 ps, -374.4 ns
Hold at global route, FF / SS       -43.0 ps / -42.7 ps   -40.3 ps / -37.3 ps
Overflow                            308                   237
Own cells after global route        101,917               101,180
==================================  ====================  ====================

Of T22's own cells after global route, 55,610 are buffers, 3,176 hold
cells and 4,416 clock buffers. The upsized flops gained 51 ps after the
tree, but global route takes it back: the loss from the tree to global
route grew from 160 ps (T21) to 227 ps.

The worst paths at global route, from the flow's report:

- -298.5 ps and -287.5 ps: ``fl_rsp_qpn[20]`` and ``[18]`` into the fill
  link's response registers. The hold repair put an ``HB4xp67`` beside
  the port buffer, which then drives 26.1 fF to the middle (360.6 ps,
  620.9 ps of slew). The input delay of these ports counts from the
  clock of a receive request-queue register (765.4 ps), 114 ps after
  that of the fill link's registers.
- -280.6 ps: ``u_slice4``'s announce through the transmit east arbiter's
  pick into ``u_tap4/tx_grant_copy[1]``, where an ``AND2x6`` drives the
  nine copies (42.4 fF) and reaches this one at 423.6 ps of slew.

Detailed route was started on twelve threads from the global route. At
44 minutes, in its first pass at about 45% with 393,935 violations in
progress and 33.6 GB, the kernel's out-of-memory killer ended it, as the
slice's hold ECO had started beside it (16.8 GB). It was not started
again: a whole route takes about three hours, and with the final stage
and the sign-off it would not have ended within this layout's time. The
top of the fifth freeze therefore has no routed layout, no sign-off run
and no flat run.

4 Top runs T23 and T23b: hold cells beside their loads
======================================================

T23 repeats T22's tree and global route from T22's placement with one
change at the tree (``cts_post.tcl``, FLW-0944): every ``HB`` hold cell
with one load moves beside that load, so that the driver before it takes
the wire. 4,090 cells moved. T23 read the views of S13's routed database
after its threshold swaps, where T22 read those of S13's tree, so the two
differ in the slice timing as well. T23b added a second hold repair after
the move; it inserted nothing and was stopped after the tree.

==================================  ====================  ====================
Figure                              T22                   T23
==================================  ====================  ====================
Setup after the tree                -71.3 ps, -23.2 ns    -87.6 ps, -16.5 ns
Hold after the tree, FF / SS        -15.1 ps / -17.0 ps   -57.9 ps / -73.8 ps
Setup at global route               -298.5 ps, -374.4 ns  -216.3 ps, -330.2 ns
Hold at global route, FF / SS       -40.3 ps / -37.3 ps   -53.2 ps / -67.6 ps
Overflow                            237                   229
Own cells after global route        101,180               102,145
==================================  ====================  ====================

The fill-response paths left the worst. The three worst of T23 are the
slices' announces through the return arbiters' picks into the taps'
grant copies (-216.3 ps, ``u_slice4`` to ``u_tap7/rx_grant_copy[6]``).
Hold is worse because the wire no longer counts towards the moved cells'
delay, and the tree's hold repair finds its misses bounded by setup. The
move stays in the flow: the setup misses of the top are structural and
the hold misses can be taken by an ECO, as at the slice.

4.1 Run T24
-----------

T24 is the top as ``make signoff-top-build`` builds it, through global
route: ``make top-slice-views`` and ``make top-grt`` with ``SLICE_DB`` set
to S13's final database after all three ECO passes, from synthesis on,
on the flow of commit ebb4f1e.

==================================  ====================
Figure                              T24
==================================  ====================
Setup after the tree                -87.6 ps, -16.5 ns
Hold after the tree, FF / SS        -57.9 ps / -73.8 ps
Setup at global route               -258.4 ps, -337.5 ns
Hold at global route, FF / SS       -53.2 ps / -67.6 ps
Overflow                            243
Own cells after global route        102,113
==================================  ====================

1,684 scan flops took their x4 twin and 4,077 hold cells moved. The
three worst paths are ``u_slice4``'s receive announce through the west
arbiter's pick into ``u_tap7/rx_grant_copy[5]`` to ``[7]``: an
``AND2x6`` drives the nine copies (41.8 fF) and reaches them at 416.5 to
431.8 ps of slew, 137.5 to 143.4 ps of wire. T23 met the same structure
at -216.3 ps; the two differ in the slice views and in their own
placement, since T24 was placed again.

5 Open
======

- Route, final stage and sign-off of the top of the fifth freeze, and
  the flat run across both levels.
- Hold of the top at global route, -53.2 ps at FF in T23.
- The slices' announces through the picks into the grant copies, -216.3
  ps (T23) to -258.4 ps (T24) at global route: the gate that drives a
  tap's nine grant copies reaches them over about 140 ps of wire.
