.. ===========================================================================
.. t20_t21_top.rst : top runs T20 and T21, the top of the fifth freeze
.. ===========================================================================

==============================================
Runs T20 and T21: the top of the fifth freeze
==============================================

1 Change
========

T20 and T21 build the top of the fifth freeze (Ifakara-QPC flow runs,
section 2.5) from synthesis through global route, on four threads. The top
RTL differs from T19's in the snapshot crossing and the APB error
register only. T20 takes the slice views from the tree of run S12
(``4_cts.odb``), T21 from S12's routed database after its threshold-swap
ECO, as ``make signoff-top-build`` does.

The flow changes since T19 are two:

- A gate inside a tap band whose loads all stand in that band (a pick's
  reset AND into the nine grant copies, for instance) takes the strongest
  drive of its function (``resize.tcl``, FLW-0932: 1,631 drivers upsized in
  all in T20). In T19 such an AND2x2 drove nine copies across the tap at
  323.9 ps of slew.
- Fixed cells never join a band. A tap cell above a tap band had joined
  it in T20's first placement and stopped the legaliser::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance TAP_TAPCELL_ROW_588_19756

2 Results
=========

The flow's own figures are listed in the table below against T19. Setup
is at SS, hold at FF and SS, overflow in track units.

==================================  ====================  ====================  ====================
Figure                              T19                   T20                   T21
==================================  ====================  ====================  ====================
Slice views                         S11 routed, ECO       S12 tree              S12 routed, ECO
Setup after the tree                -106.5 ps, -47.4 ns   -110.6 ps, -62.5 ns   -122.5 ps, -39.3 ns
Hold after the tree, FF             -25.5 ps              -3.3 ps               -30.2 ps
Setup at global route               -258.9 ps, -410.6 ns  -314.3 ps, -397.4 ns  -282.5 ps, -346.1 ns
Hold at global route, FF / SS       -22.4 ps / not kept   -54.8 ps / -48.4 ps   -43.0 ps / -42.7 ps
Overflow                            236                   264                   308
Own cells after global route        not kept              100,919               101,917
==================================  ====================  ====================  ====================

The tap's pick no longer leads the failing paths. The endpoints of the
3,000 worst paths of T20 at global route, by start and end, are led by
three broadcasts of cycle 2 to the far slices and by the reorder buffers'
head select:

=====  ==================================================================
Paths  Start to end
=====  ==================================================================
128    ``u_fill_link.slice_response_data`` to ``u_slice0/fl_rsp_data``
115    ``u_tx_request_queue.head_entry`` to ``u_slice7/tx_req_data``
103    ``u_rx_request_queue.head_entry`` to ``u_slice0/rx_req_data``
82     ``u_rx_rob.head`` to ``u_rx_rob.response_data``
68     ``u_tap4/rx_grant_copy`` to ``u_rx_east_return.return_data``
62     ``u_tx_rob.head`` to ``u_tx_rob.response_data``
=====  ==================================================================

On the worst path (-314.3 ps) the head register's scan flop drives its
inverter and its chain neighbour, 13 um and 9 um away, but the net reads
38.4 fF at global route, and the first two stages take 465 ps of the
cycle::

  2   38.40  508.01  204.43  937.16 ^ u_tx_request_queue.head_entry[176]_reg/QN (SDFHx1_ASAP7_75t_L)
  1   20.42  230.78  260.98 1198.14 v _46100_/Y (INVx4_ASAP7_75t_R)

The fill link's response registers at the middle show the same, so the
short nets of the middle's register groups are routed far around their
pins at global route. The lanes after them run at about 47 ps a hop.

3 Slice run S12
===============

S12 is the slice of the fifth freeze (RTL of commit f0952e2), built from
a clean build directory by ``make slice-eco`` on eight threads (detailed
route on ten) in 65 minutes. It had 31,384 cells after synthesis
(7,224.1 um2, S11: 31,479). Setup after the tree's repair was +0.3 ps, and
at global route -81.6 ps before its repair and -14.4 ps (TNS -0.15 ns)
after it, with hold at -19.7 ps and no overflow (S11: -63.4 and -16.3 ps).
Detailed routing ended clean after four passes (1,769, 1,134, 24 and 0
violations, 43 min, 17.0 GB). The drain-first hold adds one gate ahead of
the macro read enable and did not lead any failing path.

The threshold-swap ECO (``make slice-eco``) swapped 171 cells to SLVT, and
a new slew step swapped the driver of the one pin over the limit
(``wire7030/A``, 324.8 ps at SS in the first sign-off run)::

  eco: before                       setup SS    -23.9 ps  hold SS   -14.2  TT   -13.1  FF   -18.5 ps
  eco: round 9, 1 paths, 2 swaps    setup SS      3.2 ps  hold SS   -14.2  TT   -13.1  FF   -18.5 ps
  [INFO FLW-0982] 5 pins near the slew limit, 1 drivers swapped to SLVT

The ECO session's own last line then read -333.3 ps of setup, while a new
session on the written database with the same parasitics reads +3.2 ps
and no slew over 320 ps. The cause of that reading was not found.

A whole ``signoff`` run on the ECO's database (six threads) passed every
check except slack, where input hold misses against the 25 ps input
minimum of budget version 1 (-16.9 ps at SS over 1,267 of 18,278
endpoints, -15.2 ps at TT, -20.1 ps at FF), and the pending row of the
former setup miss, which nothing fails under any more and which is now
removed. The run ended in 1,532 s with 28 checks passed and slack failed::

  PASS  gatesim      22 of 22 items passed, 1213 s
  PASS  sdc          20 of 20 items passed, 1532 s
  SIGNOFF FAIL qpc_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

4 Open
======

- Detailed routing was not started. Neither run is near timing at global
  route, and T21 is the candidate once the middle's short nets are
  understood (congestion map of the middle, layer of those nets).
- Hold at global route is -43.0 ps at FF in T21, against -22.4 ps in T19.
- The final stage, the top's sign-off and the flat run wait for a routed
  top; the top's sign-off figures in ``signoff/pending`` stay those of
  run T12.
