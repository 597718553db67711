.. ===========================================================================
.. t8_top_spine_timing.rst : top run T8, spine paths of the top
.. ===========================================================================

==========================================
Run T8: spine paths of the top
==========================================

1 Causes
========

The databases of run T7 (placement, tree and global route) were read
again at the slow corner, path by path, before any change. The six causes
are listed in the order of the open items of T7.

1.1 Request broadcast
---------------------

The worst path of T7 after the tree runs from the receive queue's head
register to ``u_slice0/rx_req_data[91]``. Its parts at the slow corner,
with placement parasitics, are listed in the table below.

==============================================  ========
Part                                            Delay
==============================================  ========
head register, clock to QN                      95.0 ps
head select fanout, three buffers               127.8 ps
select (OA222) and inverter                     104.7 ps
repair buffer behind the inverter (BUFx16f)     80.3 ps
four lane repeaters, 200 um apart               490.3 ps
==============================================  ========

Each repeater drives its 200 um of lane and the drop to one or two slice
pins, 40 to 120 um up through the tap band, and takes 120 to 155 ps. The
drops load the far end of each hop. The launching register is clocked at
766.6 ps, 38 ps after the register mean, behind six delay buffers of the
branch balance.

1.2 Message chain
-----------------

The fill message chain runs from ``u_tap7/message_grant_reg`` through the
AND-OR stages of taps 7 to 4 into ``u_fill_link.middle_data``. Each stage
(AO21x2) drives 178 um to the next tap without a buffer, 35 fF at 148 to
159 ps of slew, and takes 152 to 159 ps. The grant register is clocked at
764.8 ps, behind nine delay buffers of 26 ps each at the slow corner,
while the middle register is clocked at 666.0 ps. The branch balance of
T7 works at the fast corner, where such a delay buffer gives 14 ps. A chain
of delay buffers gains 1.85 times its delay from the fast corner to the
slow one and the gated branches about 1.55 times, so every free branch
with many delay buffers comes out late at the slow corner. The grant copy
and the middle register also hang on different halves of the trunk, which
share only its root buffer.

1.3 Reorder-buffer gate enables
-------------------------------

Each reorder-buffer entry has one clock gate for its 260 data flops, which
lie over the whole end band. The tree builder put three buffer levels
behind each gate, so the mean of a gate's registers is clocked 148 to
154 ps after the gate's clock pin (late arrivals at the slow corner). The
enable from the return register, checked at the gate's clock pin, misses
by 235 ps.

1.4 Global-route parasitics
---------------------------

With global-route parasitics the same broadcast paths read 300 to 400 ps
for each 200 um hop. The route guides of their nets show why. Each lane
hop lies on M2 (200 to 225 um of M2 and 100 to 130 um of M3 a hop), as
listed in the table below for the worst path of T7 at global route.

==================  =========================================
Net                 Route guides by layer (um)
==================  =========================================
``spine_net12924``  M2 225, M3 129
``spine_net12925``  M2 203, M3 125
``spine_net12926``  M2 65, M3 117
==================  =========================================

M2 has 46.2 ohm/um in the platform's values, against 20.3 and 11.9 ohm/um
for M4 and M6, whose mean the placement estimate uses for horizontal
wires. The router fills the lowest horizontal layer that has room, and in
the lanes, which hold little besides repeaters, that is M2. The estimate
of ``layer_rc.tcl`` is right for the layers it names, but the router does
not use them.

1.5 Cell count
--------------

The 11,910 buffers that ``repair_design`` added after placement were
traced to the drivers of the nets that they serve.

================================================  =======
Driver of the buffered net                        Buffers
================================================  =======
chain stages of the taps (AO21x2)                 4,635
logic cells, mostly the broadcasts' select        3,294
engine port buffers (BUFx2) at the die edge       992
registers and others                              2,989
================================================  =======

All of them mend slew. The tap stages need their repeaters, but they get
them from the slew repair at no planned place. The port buffers are the
weakest drivers of the lanes and drive a full hop.

1.6 Slice clock pins
--------------------

``slice_clock.tcl`` estimated the parasitics of the whole top once for each
of six candidate taps of each slice, 48 estimates in all.

2 Changes
=========

The changes are listed in the table below by file.

=====================  =====================================================
File                   Change
=====================  =====================================================
``resize.tcl``         each slice pin of a strung net hangs on a drop buffer
                       (BUFx4f) at the lane below it, except the last pin at
                       each end of the lane, and the chain hops between taps
                       get a BUFx4f at most every 100 um at the height of
                       their driver, so that they stay in the tap bands
``cts_pre.tcl``        each clock gate is cloned for every 20 um square
                       that holds its flops, before the trunk is built
``cts_post.tcl``       the branch means are balanced at the slow corner, and
                       the fill link's middle register is held 75 ps later
                       (``CLOCK_BRANCH_LAG``)
``slice_clock.tcl``    the candidate taps of all eight slices are timed
                       together, six estimates in place of 48
``scan_order.tcl``     a gated branch is threaded where its chain first
                       reaches it, in place of one branch after another
``grt_pre.tcl``        a share of M2 can be taken from the lanes between
                       the dense blocks (``LANE_M2_ADJUSTMENT``, off)
=====================  =====================================================

3 Trials on copies of T7
========================

The detailed route of T7 was still running when this work began, so each
change was tried first in single-threaded sessions on copies of T7's
databases. Timing is at the slow corner and hold at the fast corner.

3.1 Placement
-------------

The placement of T7 was stripped of the 19,933 buffers that its resize
step had added (lane repeaters, repair buffers and the wide nets' trees),
and ``resize.tcl``, ``repair_design`` and ``place.tcl`` were run on it
again, followed by detailed placement. The trial used the drop buffers and
the chain repeaters, but not yet the bare last drops. Slack is with ideal clocks and placement parasitics.

=========================================  ===========  ===========
Figure                                     T7           Trial
=========================================  ===========  ===========
WNS                                        -461.0 ps    -348.2 ps
Receive broadcast to ``u_slice0``          -461.0 ps    -348.2 ps
Transmit broadcast to ``u_slice7``         -412.6 ps    -214.0 ps
Message chain to the fill link             -302.6 ps    -267.8 ps
Lane repeaters                             7,827        7,840
Drop buffers                                            7,370
Chain repeaters                                         5,238
Buffers added by ``repair_design``         11,910       5,996
Own cells                                  64,331       71,026
=========================================  ===========  ===========

``repair_design`` found 2,313 slew violations in the trial. Of its 5,996
buffers, 1,000 stand behind the engine port buffers, about 2,500 behind
registers and about 2,100 behind logic cells that head a lane. Since the trial,
the last slice pin at each end of a lane keeps its drop, which saves about
1,850 drop buffers (section 4).

3.2 Clock tree
--------------

The tree stage of the flow (``cts_pre.tcl`` to ``cts_post.tcl``, with
gate clones and the branch balance at the slow corner) was run on one
thread on the trial placement. The figures are listed in the table below,
with placement parasitics, after repair.

==========================  ====================  ====================
Figure                      T7                    Trial
==========================  ====================  ====================
Register clock latency      mean 728.4 ps,        mean 719.9 ps,
                            spread 86.6 ps        spread 71.9 ps
Register spread (fast)      68.4 ps               43.6 ps
Slice clock pins            434.7 to 487.6 ps     442.3 to 452.9 ps
Branch delay buffers        132                   897
Setup before repair         -646.8 ps             -520.0 ps
Setup after repair          -271.6 ps             -243.4 ps
Setup TNS                   -1,104.3 ns           -905.7 ns
Hold after repair (fast)    -27.5 ps              -24.1 ps
Hold buffers                868                   1,683
Own cells                   69,243                77,088
==========================  ====================  ====================

The failing endpoints after repair are listed by kind in the table below.

==================  ==============  ==============  ======================
Endpoint            T7              Trial           Worst in the trial
==================  ==============  ==============  ======================
Flop D              7,787           7,637           -243.4 ps, fill link
Slice inputs        2,433           2,551           -242.8 ps,
                                                    ``u_slice0/rx_req_data``
Clock-gate enables  25              280             -193.2 ps
Scan inputs         8               8               -205.4 ps
==================  ==============  ==============  ======================

The gain is small, and three effects that the trial showed eat most of
what the lanes and chains gained.

- The trunk splits at its root, so a path from one half of the spine to
  the other has no common clock path, and the 5% derates of about 720 ps
  of clock latency on both sides cost about 70 ps. The fill link's middle
  register lies at the split and its worst chain comes from ``u_tap7``,
  launched at 760.8 ps and captured at 685.0 ps.
- A free branch with few registers, such as the one of ``u_tap7``'s grant
  copies, still gets nine delay buffers (234 ps) to reach the latest
  gated branch, and those add to the derated latency.
- The 335 gate clones sit beside their flops. Between a reorder-buffer
  gate's clock pin and the mean of its registers' clocks (late arrivals at
  the slow corner) there are now 78 to 97 ps, against 148 to 154 ps in
  T7. But the enable reaches the 20 clones of an entry through a chain of
  five slew-repair buffers (180 ps), and each clone is an endpoint of its
  own.

The worst scan input of T7 (``u_rx_east_return.return_data[164]``, at the
end of one of the long hops that the regrouping made) held setup repair
for most of its rounds, in T7 and again in the trial. With the gated branches threaded where the
chain first reaches them, the longest hop on T7's placement drops from
1,346.5 um to 547.7 um (the longest hop of the placement's own chains),
and the hops over 200 um from 43 to 19.

A second tree trial on the same placement added the new scan order and
held the fill link's middle register 75 ps late. It was stopped after
1,490 rounds of setup repair, to leave the memory to the flow run of
section 4. Its ``repair_design`` after the regrouping added 492 buffers
(911 in the first trial), and after 1,490 rounds setup stood at -233.9 ps
(TNS of the endpoints -1,061.7 ns), against -263.6 ps (-1,158.3 ns) at the
same round of the first trial, which was held on the scan input.

3.3 Global route
----------------

Three global routes were made of T7's tree database, with six rounds and
without the stock pin access, and timed with global-route parasitics.

==============================  ===========  ===========  ==========
Route                           WNS          TNS          Overflow
==============================  ===========  ===========  ==========
T7, the flow's (ten rounds)     -939.8 ps    -4,420.2 ns  4,823
M2 in the lanes cut by 80%      -709.9 ps    -2,840.5 ns  51,834
Resistance-aware, 30% critical  -965.1 ps    -3,242.2 ns  7,553
==============================  ===========  ===========  ==========

With M2 cut by 80% between the blocks, the worst path's hops run on M4
(93 to 175 um a hop), and setup gains 230 ps, but M4 overflows in the
lanes (19,640 of the 51,834 units), since M4 and M6 together offer about
2,500 tracks in the lanes against the 2,343 wires at the quarter cut. The
resistance-aware route moved wires from M4 to M6 (22% to 52% of M6) and
cut the total by a quarter, but not the worst path.

A fourth route, of the first tree trial of section 3.2 with M2 in the
lanes cut by half, ran ``grt_pre.tcl`` and then repeated its six rounds
five times in more than 80 minutes on one thread without ending, and was
stopped. ``LANE_M2_ADJUSTMENT`` is therefore off (0) in the flow, and the
global route of T8 keeps T7's layers.

4 Flow run
==========

Once the detailed route of T7 had ended, the flow of commit ea70a55 was
run on four threads from T7's floorplan (``floorplan.tcl`` and the RTL are
unchanged). With the port buffers swapped for a BUFx12f, detailed
placement stopped on 314 of them at the die's edge (DPL-0036), so the
port buffers keep their BUFx2 and the resize and detailed placement steps
were run again from the global placement. The placement's buffers are
counted in the table below.

=====================================  ==========  ==========
Cells added after global placement     T7          T8
=====================================  ==========  ==========
Lane repeaters                         7,827       7,819
Drop buffers                                       5,520
Chain repeaters                                    5,277
``repair_design``                      11,910      6,809
Own cells after placement              64,331      70,019
=====================================  ==========  ==========

The tree stage then ran on four threads in 38 minutes (64 in T7), of which
the slice clock pins took 7 minutes (about 32 in T7). It cloned 344 gates
and put 1,283 delay buffers into the branch balance. The figures at the
slow corner, with placement parasitics, are listed in the table below.

==========================  ====================  ====================
Figure (after the tree)     T7                    T8
==========================  ====================  ====================
Register clock latency      mean 728.4 ps,        mean 734.6 ps,
                            spread 86.6 ps        spread 115.0 ps
Register spread (fast)      68.4 ps               66.9 ps
Slice clock pins            434.7 to 487.6 ps     467.2 to 470.4 ps
Setup before repair         -646.8 ps             -439.1 ps
Setup after repair          -271.6 ps             -196.7 ps
Setup TNS                   -1,104.3 ns           -856.1 ns
Hold after repair (fast)    -27.5 ps              -31.1 ps
Hold buffers                868                   1,814
Own cells                   69,243                76,225
==========================  ====================  ====================

The failing endpoints after repair are listed by kind in the table below.

==================  ==============  ==============  ==========================
Endpoint            T7              T8              Worst in T8
==================  ==============  ==============  ==========================
Flop D              7,787           7,405           -196.7 ps, receive west
                                                    return register
Slice inputs        2,433           2,161           -195.3 ps,
                                                    ``u_slice7/tx_req_data``
Clock-gate enables  25              284             -181.3 ps, transmit
                                                    reorder-buffer clone
Scan inputs         8               0
==================  ==============  ==============  ==========================

Of the spine paths named in T7, the receive broadcast to ``u_slice0``
now misses by 191.4 ps (271.6 ps in T7), the transmit broadcast to
``u_slice7`` by 195.3 ps (266.8 ps in T7), and the message chain into the
fill link, now worst from ``u_tap0``, by 189.8 ps (261.7 ps in T7).

The two worst paths are listed in the table below.

========  ==========================================================
Slack     Path
========  ==========================================================
-196.7    ``u_slice0`` response data (482.9 ps inside the slice) through
          the AND-OR stages of taps 0 to 3 and their repeaters into
          ``u_rx_west_return``, whose last hop, from ``u_tap3`` to the
          middle, has one repeater for 34 fF and 180 ps of slew at D
-195.3    transmit queue head to ``u_slice7/tx_req_data``
========  ==========================================================

5 Open
======

- The goal of -42 ps after the tree is not reached. The broadcasts from
  the request queues to the end slices, the return chains and the message
  chain into the fill link still miss by 190 to 197 ps. The trunk's split at the root costs
  about 70 ps of derate on every path between the halves, and the delay
  chains of the branch balance add more. A trunk whose halves share more
  of their path, fewer delay buffers (a balance target below the latest
  branch), or the far slices' clock pins hung later are the next things
  to try.
- The gate clones' enables are repaired for slew into chains of up to
  five buffers. The enable of a split gate needs a tree of its own, or a
  coarser split.
- Most of the 6,809 repair buffers of the flow's placement stand behind
  weak drivers of long nets, which are logic cells (about 3,100),
  registers (about 2,400) and the engine port buffers (about 1,000). A repeater at each
  such driver, on its lane, would take the place of one to three of them.
- The own cells rose from 69,243 to 76,225 with the drop buffers, chain
  repeaters and gate clones, against the limit of 28,000 planned cells.
- The gap between placement and global-route parasitics is found (the
  lane hops on M2) but not closed, because no M2 cut both moved the lane
  hops up and kept the overflow (section 3.3). A milder cut together with the
  critical nets routed first is still to be tried. The flow run stopped
  after the tree, and global route, pin access and detailed route of T8
  were not run.
- Hold at the fast corner ends at -31.1 ps (-27.5 ps in T7) on the slices'
  payload inputs, and the hold repair put in 1,814 buffers against T7's
  868. Which of the tree changes costs them was not separated.
- The constraints were not changed.
