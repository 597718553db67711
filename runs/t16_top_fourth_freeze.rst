.. ===========================================================================
.. t16_top_fourth_freeze.rst : top runs T16 to T19, the fourth freeze
.. ===========================================================================

==============================================
Runs T16 to T19: the top of the fourth freeze
==============================================

1 Causes found in T15d
======================

After the tree of T15d the worst path ran from ``u_tap1/rx_grant_reg``
into ``u_rx_west_return.return_data[69]_reg`` (-194.2 ps). Three causes
were read from it and from the repair's log.

- The repair's last threshold swap, which takes every cell of the
  critical paths, had moved 12 trunk buffers of the east half and the
  root to SLVT. The east half was then clocked about 115 ps ahead of the
  west, and the step took the worst slack from the -157.8 ps that the
  repair had reached to -195.0 ps::

    1800+ | ... | -157.807 | ... | u_tap0/rx_grant_reg/D
    final | ... | -195.041 | ... | u_rx_west_return.return_data\[69\]_reg/D

- The tap's grant register drove the 260 chain gates of its slice through
  a buffer tree (``wire44509``, ``wire44507``, a lane repeater, a
  ``CKINVDCx16``, a ``BUFx12f`` and a ``BUFx2``), about 250 ps from its
  clock pin to the first chain gate.
- The return register's clock gate took the chain's valid bit as its
  enable. Before any repair the worst endpoint was that enable
  (``u_rx_west_return.u_return_gate/ENA``, -387.8 ps), since a gate's
  enable must arrive ahead of the clock of the registers behind it.

2 Changes
=========

T16 takes the fourth freeze (commit fb1167c): eight copies of each return
grant and nine of the fill-message grant in every tap, each selecting 33
bits of its chain, and return registers without a clock gate (Ifakara-QPC
flow runs, section 2.4). The flow keeps every clock buffer as built
through the repair (``setDoNotTouch``; the clock gates stay free, since
the repair buffers their enables) and builds the trunk and the tree of
SLVT buffers. On the T15d placement the SLVT tree took the mean register
latency at SS from 741.9 to 646.8 ps and the branch delay buffers from
1,068 to 951, which lowers the derate on every path that crosses the
trunk's halves.

T17 adds, at placement, a buffer under every slice output pin whose
nearest load lies more than 20 um away (7,783 SLVT ``BUFx12f``). In T16 an
announce tag's pin drove 150 um of wire down to its lane repeater
(26.7 fF), for which the slice's port driver took 438 ps from the slice
clock pin, against 368 ps at 2.9 fF in the slice's own view.

3 Tree
======

The figures after the tree's repair are listed in the table below against
T15d. Both runs use the views of the routed S11 after its ECO.

================================================  ===================  ===================  ===================
Figure                                            T15d                 T16                  T17
================================================  ===================  ===================  ===================
Register clock latency, SS (min, max, mean)       724.9, 767.7, 741.9  602.7, 659.4, 640.7  597.8, 658.5, 638.9
Register clock latency, FF (mean)                 461.9 ps             428.0 ps             427.1 ps
Neighbouring slice pins, largest skew (SS)        17.0 ps              80.1 ps              65.9 ps
Clock-pin slew, largest                           81.9 ps              50.0 ps              51.2 ps
Branch delay buffers                              1,068                917                  1,114
Setup after the tree's repair                     -194.2 ps            -215.3 ps            -183.6 ps
Setup TNS after the tree's repair                 -268.1 ns            -267.9 ns            -242.5 ns
Hold after the tree's repair (FF)                 -13.2 ps             -13.1 ps             -14.8 ps
Own cells after the tree                          99,954               99,841               107,978
================================================  ===================  ===================  ===================

The return chains left the worst paths. In T17 the grant copy into the
return register is at -126.7 ps and the message chain into the fill
link's middle register at -154.5 ps (T15d: -194.2 and -181.2 ps). The
worst paths are now the announce leg of cycle 4, from a slice's announce
tag through its return arbiter's pick into the grant copies of a tap::

  442.72 ^ u_slice3/clk (qpc_slice)
  438.05  880.77 ^ u_slice3/rx_rsp_announce_seq[0] (qpc_slice)
  ...     1035.44 ^ u_rx_west_arbiter/spine_repeater11757/Y
  292     1327.05 v u_rx_west_arbiter/u_pick/_630_/Y (AND4x2_ASAP7_75t_SL)
  ...     1624.38 v u_tap3/rx_grant_copy[7]_reg/D
  -215.27   slack (VIOLATED)

This is T16's path. The pick itself takes 292 ps from the arbiter's
inputs, as mapped alone (286.5 ps, Ifakara-QPC specification, section
5.3), against the 150 ps of its leg budget. The copies spread over the
tap's 140 um, so the pick now drives nine registers across the tap where
it drove one.

On the SLVT trunk the slice pins no longer found a tap near their target:
neighbouring slice pins stood 80.1 ps apart at SS in T16 (17.0 ps in
T15d). T17 padded each slice pin with delay buffers up to its target but
still chose its tap with a 40 ps estimate of the pin buffer, so four
slices stayed about 45 ps late (65.9 ps). The taps are now chosen at least
60 ps below the target; that form has not been run.

4 Global route of T16
=====================

T16 was taken through global route (1 h 2 min, 10.3 GB). It left 201
track units of overflow (M2 107, M4 48, M6 38; T14: 188) and 6,401,024 um
of wire, with the layers' usage at 23% (M2), 34% (M3), 53% (M4), 23%
(M5), 41% (M6) and 4% (M7). Setup with the router's parasitics is
-563.1 ps (TNS -795.1 ns), hold -49.6 ps at FF, against -215.3 ps after
the tree. The worst path is the announce leg above, and its stages on
routed wires show where the estimate fails::

  57.37   946.95 v u_rx_west_arbiter/spine_repeater11723/Y (BUFx12f_ASAP7_75t_SL)
  58.63  1005.58 v u_rx_west_arbiter/spine_repeater11724/Y (BUFx12f_ASAP7_75t_SL)
  91.96  1097.54 v u_rx_west_arbiter/spine_repeater11725/Y (BUFx12f_ASAP7_75t_SL)
 170.71  1268.25 v u_rx_west_arbiter/u_pick/_393_/Y (AND2x4_ASAP7_75t_SL)
  ...
  69.80  1546.27 v spine_repeater17247/Y (BUFx16f_ASAP7_75t_SL)
 224.09  1770.36 v u_tap3/spine_repeater17248/Y (BUFx16f_ASAP7_75t_SL)
 135.90  1906.26 v u_tap3/_1038_/Y (AND2x4_ASAP7_75t_SL)
 -563.09   slack (VIOLATED)

Both slow stages are vertical drops between a lane and a fence at the
top of the spine. The last announce repeater stands on its lane at
y = 35.9 um and drives eleven pick gates in the arbiter's fence at
y = 114 to 126 um, 80 um east; its guide runs 105 um on M3 and 81 um on
M4. The pick's lane repeater stands at y = 13.5 um, 108 um below the
arbiter, and its guide climbs 217 um on M5 to reach both the arbiter and
the tap's repeater. The lanes of these control nets are spread over the
spine's height by the golden ratio like the buses', so a net between the
fences and the tap bands near the top crosses most of the spine twice,
and the router takes the verticals on M3 and M5 while M7 stays 96% free.

5 Global route of T17
=====================

T17's global route left 87,827 track units of overflow (M3 47,029, M2
14,981, M5 13,968), with setup at -508.9 ps (TNS -951.8 ns) and hold at
-55.2 ps at FF. Of the 19,732 congested cells of the route, 19,658 lie at
x = 1,300 to 1,454 um and y = 150 to 260 um, over the east end slice and
the end strip beside it, and their nets are the pin buffers' nets. The end
slice's payload outputs leave its east edge at y = 160 to 250 um for the
port buffers in the end strip. The pin-buffer rule had put a buffer under
each of them at the tap band, at y = 159.8 um, so that each of the 1,088
payload bits ran down the slice's edge and back up, where the slice leaves
no track below M7. The rule now takes only pins on the slice's lower edge,
and only nets of buses of at most 32 bits (announce, cancel, credit,
valid and sequence bits). T18, built with the first rule and the control
lanes, was stopped in its tree once T17's route was read, and T19 repeats
it with the corrected rule.

6 Control lanes (T19)
=====================

T19 gives every control net a lane near its pins: a net of a bus of at
most 32 bits with at most 16 loads takes a lane within 20 um of the mean
height of its driver and loads, clamped to the lanes' range (1,007 of the
2,343 strung nets). Pin buffers stand only under the control outputs on
the slices' lower edge (239). The slice pins take their taps at least
60 ps below the target and delay buffers for the rest. The figures after
the tree are listed in the table below against T17.

================================================  ===================  ===================
Figure                                            T17                  T19
================================================  ===================  ===================
Register clock latency, SS (min, max, mean)       597.8, 658.5, 638.9  606.0, 694.5, 665.5
Slice pin arrival, SS (lowest, highest)           350.0, 419.9 ps      362.5, 440.7 ps
Neighbouring slice pins, largest skew (SS, FF)    65.9, 46.1 ps        66.3, 59.7 ps
Clock-pin slew, largest                           51.2 ps              55.7 ps
Setup before the tree's repair                    -362.5 ps            -313.1 ps
Setup after the tree's repair                     -183.6 ps            -106.5 ps
Setup TNS after the tree's repair                 -242.5 ns            -47.4 ns
Hold after the tree's repair (FF)                 -14.8 ps             -25.5 ps
Own cells after the tree                          107,978              100,460
================================================  ===================  ===================

In T19 the middle six slices' pins lie within 20 ps of each other at SS
(362.5 to 382.5 ps) and the end slices' at 440.7 and 435.7 ps.

The announce leg left the failing paths. The worst are now the receive
return chain into the west return register (-106.5 ps, 102 endpoints),
the engines' request valid into the reorder buffer's tail and count
(-105.4 ps) and the slices' fill-message data into the fill link's middle
register (-101.9 ps); 115 path classes fail in all. The hold that the
repair left is the payload port into ``u_slice0/pl_in_data`` (-25.6 ps),
where the slice's own hold at its input meets the port's input minimum
of 0.

The end slices' pins stay about 60 ps late: near the ends of the row the
trunk has no tap early enough, and a tap further in costs more in wire
than it gains.

T19 was taken through global route (about 55 minutes). It left 236 track
units of overflow (M2 93, M4 90, M6 47; T16: 201), and setup with the
router's parasitics is -258.9 ps (TNS -410.6 ns), against -563.1 ps and
-795.1 ns in T16; hold is -22.4 ps at FF. The worst path is still the
announce leg, now into ``u_tap4`` from the east arbiter, and two of its
stages carry most of the loss against the tree's estimate::

  168.51 1003.85 v u_rx_east_arbiter/spine_repeater11733/Y (BUFx12f_ASAP7_75t_L)
  122.18 1184.31 v u_rx_east_arbiter/u_pick/_407_/Y (BUFx3_ASAP7_75t_SL)
  ...
   38.91 1599.68 v u_tap4/_1038_/Y (AND2x6_ASAP7_75t_SL)
  107.55 1707.23 v u_tap4/rx_grant_copy[1]_reg/D (SDFHx1_ASAP7_75t_L)
 -258.91   slack (VIOLATED)

The pick's AND gate in the tap drives all nine copies across the tap's
140 um on one net (36.7 fF, 323.9 ps of slew at the far copy), and a lane
hop of the announce and the arbiter's fanout buffer take 168.5 and
122.2 ps on routed wire.

7 Open
======

- The pick of cycle 4 (about 290 ps), and the nine grant copies of a
  tap on one net behind the pick's AND gate (T19 at global route).
- The loss between the tree's estimate and global route (-106.5 to
  -258.9 ps in T19), on lane hops and fanout nets of the announce leg.
- Neighbouring slice pin skew on the SLVT trunk: the end slices' pins
  are about 60 ps later than their neighbours' (66.3 ps in T19).
- Hold at the payload port into the first slice (-25.6 ps after the
  tree), a matter of the port's input minimum and the slice's own hold.
- Detailed route, the final stage and the sign-off of the revised top.
