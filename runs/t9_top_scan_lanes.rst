.. ===========================================================================
.. t9_top_scan_lanes.rst : top run T9, scan stitch and lane wiring
.. ===========================================================================

=================================================
Run T9: scan stitch order and the lanes' wiring
=================================================

1 Causes
========

Run T7 left three misses that trace back to the top's scan stitching and
one that traces back to global routing.

- Equivalence and the RTL check found ``u_slice0/scan_in[0]`` to ``[7]``
  changed, because each chain ran through the top's own flops before it
  entered ``u_slice0``.
- The scan outputs missed output setup in the functional mode by 207.9 ps,
  because each chain ended in ``u_slice7`` at the east end, 550 um from
  the scan ports.
- The global route of T8's flow (commit ea70a55) had never been run. Two
  trial routes of T8's tree database were stopped after more than an hour
  each, while the router dropped the clock roots' spacing rules one or two
  nets at a time and repeated its rounds (GRT-0273, 760 nets carry such a
  rule once the gates are cloned).
- The lane wires lie on M2. The global route of T8's tree database with
  the clock rules dropped (trial g0 below) was counted at four vertical
  cuts through the lanes, with the result in the table below.

=========  ======  =====  =====  ==================================
Cut        M2      M4     M6     Nets crossing, spine and channel
=========  ======  =====  =====  ==================================
x = 380    1,566   781    63     ..
x = 560    1,312   932    171    ..
x = 900    1,132   882    409    3,490
x = 1,100  1,605   744    59     2,400
=========  ======  =====  =====  ==================================

Across the four cuts 58% of the lane wires lie on M2, 35% on M4 and 7% on
M6, while the placement estimate assumed the mean of M4 and M6. A repeater
hop of 200 um on M2 takes 190 to 400 ps at the slow corner, against about
110 ps on M4.

2 Changes
=========

The changes are listed in the table below by commit.

=======  ===================================================================
Commit   Change
=======  ===================================================================
18d1d42  the top segment of chains 0 to 7 follows ``u_slice7`` and ends on
         a top flop in the middle, near the scan ports; the slice inputs keep
         the RTL's connections
765d17b  the scan inputs of chains 0 to 7 stand straight below
         ``u_slice0``'s scan inputs, since those chains now start there
3935ecb  the clock nets' spacing rules are dropped before global route
de96c33  lane shares by layer (``LANE_ADJUSTMENTS``, none taken); the lanes
         are found from the spine's rows, because the global-route stage no
         longer has the halo setting, on which the first global route of T9
         stopped
=======  ===================================================================

The stitch was tried on T8's placement first. The netlist written after
the new stitch passes ``scripts/scan_shift.sh``: eight chains of 9,475 to
9,484 flops, the ``pclk`` chain of 248 and no scan flop off a chain. A
first version kept the slice's old net, which still carried the port's
name, so the written netlist joined ``u_slice7/scan_out[0]`` to the port
again and the chain closed on itself. The slice output now gets a net of
its own.

3 Global-route trials
=====================

Four global routes of T8's tree database (six rounds, clock spacing rules
dropped) were timed with global-route parasitics at the slow corner. The
results are listed in the table below. T7's own route is given for
reference.

=======================================  =========  ==========  ==========
Route                                    WNS (ps)   TNS (ns)    Overflow
=======================================  =========  ==========  ==========
T7, flow of commit 286f996               -939.8     -4,420.2    4,823
g0, T8, stock capacities                 -737.2     -3,801.2    5,687
g1, M2 in the lanes cut by 80%           stopped
g2, M2 in the lanes cut by half          -684.7     -3,071.5    26,008
g3, M2 cut by half and M4 by 30%         -715.5     -2,881.6    52,618
=======================================  =========  ==========  ==========

In g0 the worst path runs from the receive queue's head register to
``u_slice0/rx_req_mask[4]``, and its three lane hops lie on M2 for 201 to
211 um each. Cutting M2 in the lanes moved wires to M4 rather than to M6:
in g2 M4 overflowed (9,774 track units) while M6 stood at 29% use. Cutting
M4 as well (g3) raised M6 to 43% use, but M2 and M4 overflowed by 25,032
and 19,580 units and setup did not gain. g1 was stopped after its rounds
had begun to repeat on the trunk's spacing rules, before these were
dropped for all clock nets (it also kept only 50% of M3, M5 and M7, where
the other routes keep the database's full capacities). Each cut so far left several times the
overflow of the uncut route, so the lanes' height, not the router's
layer choice, limits how many wires can leave M2. ``LANE_ADJUSTMENTS``
therefore stays empty.

4 Flow run
==========

T9 is the flow of commit 765d17b run from synthesis to the tree on four
threads, with the slice views of S8. Its global route ran with
``grt_pre.tcl`` and ``route.mk`` of commit de96c33. The figures after the tree are listed in the table below, at the
slow corner for setup and the fast corner for hold, with placement
parasitics.

==========================  ==============  ==============
Figure (after the tree)     T8              T9
==========================  ==============  ==============
Setup WNS                   -196.7 ps       -232.7 ps
Setup TNS                   -856.1 ns       -868.5 ns
Hold WNS (fast)             -31.1 ps        -23.2 ps
Hold buffers                1,814           1,460
Own cells                   76,225          75,887
==========================  ==============  ==============

The tree is 36 ps worse than T8's on its worst path, a receive broadcast
to ``u_slice0``, with the same flow apart from the scan order. The global
route then ran its six rounds in 45 minutes on two threads, and the
figures with global-route parasitics are listed in the table below.

==========================  ==============  ==============
Figure (global route)       T7              T9
==========================  ==============  ==============
Setup WNS                   -939.8 ps       -757.6 ps
Setup TNS                   -4,420.2 ns     -3,647.0 ns
Hold WNS (fast)                             -21.5 ps
Overflow                    4,823           5,644
==========================  ==============  ==============

The worst paths are the broadcasts from the receive queue's head to
``u_slice0`` (-757.6 ps) and from the transmit queue's head to
``u_slice7`` (-706.5 ps), with their lane hops on M2 as in g0.

5 Open
======

- The lanes' wires stay on M2 unless the lanes' M2 and M4 are cut, and
  those cuts leave overflow.
