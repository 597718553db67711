.. ===========================================================================
.. t15_top_arbiters.rst : top run T15, the arbiters of the third freeze
.. ===========================================================================

==================================================
Run T15: the return arbiters at their half centres
==================================================

1 Change
========

T15 is the top of the third freeze: the return arbiter that prepares its
terms from registers, and the fill link that registers the slices'
message announces (Ifakara-QPC flow runs, section 2.3). Its slice views
come from the routed S11 after its threshold-swap ECO, with the slice's
clock delay measured on the routed slice (239.3 ps at SS, 148.5 ps at FF,
against 182.7 and 106.6 ps on S11's global route that T14 used). The flow
adds to T14's the settings listed below.

- The repair after the tree keeps the lane repeaters
  (``SKIP_BUFFER_REMOVAL``), since in T14 it removed 105 of them and left
  hops of 200 um that took 180 to 310 ps at global route.
- Strung nets outside the lane plan's buses are planned on M4
  (``other_lane``), since in T14 they took M2 in the lanes.

2 Placement
===========

Three placements were judged with ideal clocks and before repair, by the
worst slack of each path class (``find_timing_paths`` over every failing
endpoint). They are listed in the table below.

==========  =======================================================  ===========
Placement   Change                                                   Worst (ps)
==========  =======================================================  ===========
T14b        second freeze, chains on their lanes                     -359.4
T15a        third freeze                                             -689.5
T15b        arbiters fenced at the centres of their halves           -543.1
T15c        each arbiter its own hierarchy                           -303.1
T15d        far arbiters' first head-copy stage out of the fence     -234.7
==========  =======================================================  ===========

In T15a the worst paths ran from each arbiter's copy of the reorder-buffer
head into its own slots and counts. The arbiter's cells had spread along
the spine by wire length, and the head copy reached the pick logic over
five lane repeaters, about 400 um::

  146.37  146.37 ^ u_tx_east_arbiter.head_copy[5]_reg/QN (SDFHx1_ASAP7_75t_L)
   71.10  217.47 ^ spine_repeater31782/Y (BUFx12f_ASAP7_75t_L)
  ...
  135.83 1157.90 ^ u_tx_east_arbiter.u_pick/_687_/Y (AOI221x1_ASAP7_75t_SL)
  ...
 -689.5   slack (VIOLATED)

T15b fenced each half row's two arbiters in a band of 40 um at the centre
of the half (``floorplan.tcl``, ``ARBITER_FENCE_WIDTH``). The worst path
then ran from ``u_tx_east_arbiter.head_copy`` into the west arbiter's
slots (-543.1 ps): synthesis had merged the first head stage of the near
and the far arbiter of each engine, which are equal registers, into one,
and the fence of the east arbiter held it about 730 um from the west one.
The return arbiter is now kept as its own hierarchy, so that each arbiter
keeps its own head copy (commit 1b1d039, an attribute only; the
arbiter's equivalence proof passes on it).

In T15c the worst path was the receive reorder-buffer head into the first
head-copy stage of the west arbiter (-303.1 ps). That arbiter is the far
one of its engine and takes the head through two registers, but the fence
held both of them at the west arbiter, 1.1 mm from the east end. T15d
leaves the far arbiters' first stage out of the fence (``floorplan.tcl``,
``ARBITER_FENCE_EXCLUDE``), and the placer sets it between the engine's end
and the arbiter. The worst classes of T15d at placement are listed in the
table below.

======================================================  =========
Path class                                              T15d (ps)
======================================================  =========
Slice credit to the request queue's credit count        -234.7
Slice announce tag to the far arbiter's slots           -213.7
Arbiter slots to its own slots                          -187.4
Message grant through the taps into the fill link       -179.8
Grant copy through the taps into a return register      -157.5
======================================================  =========

The paths launched in a slice carry the slice's internal clock delay
(239.3 ps at SS), which the tree takes back by clocking the slice pins
early, so the arbiter's own register paths and the chains are the worst
that the tree does not help.

3 Tree
======

T15c and T15d were taken through the tree. The figures after the tree's
repair are listed in the table below against T14.

================================================  ===================  ===================  ===================
Figure                                            T14                  T15c                 T15d
================================================  ===================  ===================  ===================
Slice internal clock delay (mean of SS and FF)    144.6 ps             193.9 ps             193.9 ps
Register clock latency, SS (min, max)             666.3, 746.0 ps      707.2, 781.2 ps      724.9, 767.7 ps
Register clock latency, SS (mean)                 708.4 ps             742.1 ps             741.9 ps
Neighbouring slice pins, largest skew (SS, FF)    16.9, 14.4 ps        21.4, 15.2 ps        17.0, 15.2 ps
Clock-pin slew, largest                           85.0 ps              93.7 ps              81.9 ps
Setup after the tree's repair                     -252.5 ps            -193.0 ps            -194.2 ps
Setup TNS after the tree's repair                 -444.9 ns            -474.3 ns            -268.1 ns
Hold after the tree's repair (FF)                 +0.9 ps              -12.1 ps             -13.2 ps
Own cells after the tree                          97,148               99,879               99,954
================================================  ===================  ===================  ===================

The slice's internal clock delay of T14 comes from S11's global route, and
that of T15 from the routed S11.

The worst path after the repair is the fill-message chain from
``u_tap7/message_grant_reg`` into the fill link's middle register
(-193.0 ps). Fill messages have no latency limit, so that chain may take a
register at the centre of its half (Ifakara-QPC specification, section
5.8). The setup repair resized 1,474 cells (972 by threshold) and added 170
buffers; hold repair found 3,250 endpoints and stopped with -12.1 ps at FF.

In T15d the worst path after the repair is the receive return chain from
``u_tap1/rx_grant_reg`` into ``u_rx_west_return.return_data[69]_reg``
(-194.2 ps), a cycle-5 leg with the latency limit, and the total negative
slack is 43% lower than T15c's. T15d was not taken to global route in
this run, and T15c's global route was stopped when the run ended.

4 Open
======

- The cycle-5 chains, return and fill message, miss by about 190 ps after
  the tree. The fill-message chain may take a register at the centre of
  its half. The return chain cannot, and needs its taps' AND-OR stages and
  lane repeaters faster, or fewer stages between the slices and the half's
  return register.
- The arbiter's own register paths (-187.4 ps at placement) come from the
  terms that it now prepares from registers.
- Global and detailed route, the final stage and the sign-off of the
  revised top.
