.. ===========================================================================
.. t14_top_revision.rst : top run T14, the revised top through global route
.. ===========================================================================

==================================================
Run T14: the revised top through global route
==================================================

1 Change
========

T14 is the first top of revision 1: the RTL of the second freeze (commit
4a02764) with the spine of run T13 (161.352 um, die 1,454.4 x 260.82 um, M2
cut by 80% in the lanes, lane plan by route guides) and the new grid of run
T13g. The slice views come from the global route of run S11, before its
detailed route, so the slice's clock and its outputs' delays are estimates
of the placement parasitics. It was built on four threads beside the
slice's detailed route, through placement, the tree and global route.

The flow changes since T13, each for a cause found there or in T12, are
listed below.

- Lane repeaters every 100 um (run L1), LVT ``BUFx12f`` on the broadcasts
  and SLVT on the return and fill-message chains, from a repeater below
  each driver. T13's worst path was a decode inverter driving a whole
  200 um hop.
- A tap band's own nets (the grant to every chain bit and to its slice)
  stay in the band instead of going down to a lane and back.
- Output registers stand beside their port buffers (827 moved), for T12's
  output miss of 93.8 ps on a reorder-buffer register far from its port.
- The scan enable is built as a tree by location (79 leaf and 4 branch
  buffers), for the 375 scan-enable pins over the slew limit in T12.
- The fill link's registers lose their 75 ps clock lag, behind which T12
  missed hold by 56.9 ps.
- The slice pins are clocked ahead of the top's registers by the slice's
  own internal clock delay, which the views now measure (182.7 ps slow,
  106.6 ps fast, mean 144.6 ps) in place of a fixed 193 ps.

2 Chains on their lanes
=======================

The first placement (T14a) strung the chain hops on lanes as T13 did: each
chain stage stood in its tap band, and each hop of 178 um went down to its
lane and back up through a lane repeater, a repeater at 100 um, a drop
buffer and the next stage. With ideal clocks the worst path was a transmit
grant copy through four taps into the east return register::

  128.43  128.43 ^ u_tap7/tx_grant_reg/QN (SDFHx1_ASAP7_75t_L)
  110.13  417.55 v u_tap7/_997_/Y (AO21x2_ASAP7_75t_R)
   74.59  492.14 v u_tap6/chain_repeater45208/Y (BUFx12f_ASAP7_75t_SL)
   46.14  538.28 v u_tap6/spine_repeater45209/Y (BUFx12f_ASAP7_75t_SL)
   45.04  583.32 v u_tap6/chain_drop45207/Y (BUFx4f_ASAP7_75t_SL)
  121.38  704.69 v u_tap6/_997_/Y (AO21x2_ASAP7_75t_R)
  ...
 -592.29   slack (VIOLATED)

A hop took about 280 ps, 1.6 ps/um, three times the lane's own figure. In
T14b the cells of each chain leave their tap band and stand on the chain's
lane, one lane for each chain of cells (6,267 cells on 1,618 lanes), so a
hop runs along its lane alone from a repeater beside the stage. The worst
chain path at placement then fell to -170.4 ps, and the placement's worst
paths moved to the announce and cancel legs into the arbiters and to the
fill link. The figures at placement, with ideal clocks and before any
repair, are listed in the table below (worst slack by path class).

======================================================  =========  =========
Path class                                              T14a (ps)  T14b (ps)
======================================================  =========  =========
Grant copy through the taps into a return register      -592.3     -170.4
Message grant through the taps into the fill link       -487.1     -169.9
Slice cancel to the arbiter and the grant copy          -359.4     -359.4
Slice message announce to the fill link's counters      -342.6     -342.6
Receive port valid to the reorder-buffer count          -160.4     -160.4
======================================================  =========  =========

Each slice's output carries the slice's internal clock delay here (about
180 ps at SS), which the tree takes back by clocking the slice pins early.

3 Tree and global route
=======================

The tree stage ended as listed in the table below.

=================================================  ==================
Figure                                             T14
=================================================  ==================
Register clock latency, SS (min, max, mean)        666.3, 746.0, 708.4 ps
Register clock latency, FF (min, max, mean)        419.4, 474.4, 439.4 ps
Slice pin arrival, SS                              510 to 520 ps
Neighbouring slice pins, largest skew              16.9 ps (SS), 14.4 ps (FF)
Clock-pin slew, largest                            85.0 ps
Setup after the tree's repair                      -252.5 ps, TNS -444.9 ns
Hold after the tree's repair (FF)                  +0.9 ps
Own cells (buffers, hold cells, clock cells)       97,148 (54,877, 4,002, 4,248)
=================================================  ==================

The slice's registers meet the top's: at SS a slice pin at 520.0 ps plus
182.7 ps inside the slice gives 702.7 ps against the top's mean of
708.4 ps. The worst paths after the repair are the announce and cancel leg
(``u_slice0/rx_rsp_cancel`` to ``u_tap0/rx_grant_reg``, -251.6 ps) and the
fill link's message counters (-430 ps before the repair ended).

Global route left 188 track units of overflow (M2 83, M4 63, M6 35, M7 7;
T13f: 167) and 6,323,503 um of wire. Setup with the router's parasitics is
-723.5 ps (TNS -917.8 ns), hold -29.2 ps at FF. The worst path runs from
the transmit east arbiter's copy of the reorder-buffer head through three
lane repeaters that stand about 200 um apart::

  933.56 v u_tx_east_arbiter.head_copy[3]_reg/QN (SDFHx1_ASAP7_75t_L)
  310.31 1307.19 v spine_repeater5596/Y (BUFx16f_ASAP7_75t_SL)
  180.79 1487.98 v spine_repeater5598/Y (BUFx12f_ASAP7_75t_SL)
  ...
 -723.54   slack (VIOLATED)

The repair after the tree removed 105 of the 25,993 lane repeaters, each a
middle stage that the placement's estimate found idle, and the hops of
about 200 um that it left took 180 to 310 ps once routed. This net is no
bus of the lane plan, and its guide lies 68 um on M2, 139 um on M4 and
18 um on M6. The next top run keeps the repeaters (``SKIP_BUFFER_REMOVAL``).

4 Open
======

- The announce and cancel leg (cycle 4) takes about 400 ps of logic in the
  arbiter's pick against the 150 ps of its budget, and the fill link's
  message counters take the slices' announce across 0.7 mm of lane into
  an 8-way round robin in one cycle. Both are logic depth, not wire.
- Nets outside the lane plan's buses, such as the arbiters' copies of the
  reorder-buffer head, take M2 in the lanes.
- The slice views are of S11's global route. The routed S11 gives the
  views of the next top run.
- Detailed routing, the final stage and the sign-off were not run on T14.
