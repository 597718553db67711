.. ===========================================================================
.. t4_t6_top_clock.rst : top runs T4 to T6, clock tree and first route
.. ===========================================================================

==================================================
Runs T4 to T6: top clock tree and first route
==================================================

1 Runs
======

All three runs use the slice views written from the routed slice of run S7
(``6_final.odb`` with its SPEF), one OpenROAD session for each corner, and
the RTL and flow of the commits below.

=====  ===========  ==================================================
Run    Commit       Change against the run before
=====  ===========  ==================================================
T4     3a7bddd      reset distribution copied into each spine region,
                    first clock tree and global route of the new spine
T5     7b99449      ingress kept as its own hierarchy, slice select
                    hashed per queue entry, slice clock pins off the tree
                    while it is built and hung on it afterwards
T6     431ef84      ``repair_design`` after the scan chains are joined
                    again by clock branch
=====  ===========  ==================================================

2 T4: one register drove the reset, two trees drove the clock
=============================================================

Run T3b had shown the single reset distribution register failing by
418 ps across the top. T4 has a copy of it in each region (both ends, the
middle, the receive queue, each return arbiter and each tap), all loaded
from the synchroniser on one edge, and the reset paths left the list of
failing groups.

At placement, timed with ideal clocks after the flow's buffering, the worst
path ran from ``tx_req_valid`` at the west port to the reorder buffer's
count at the same end by way of the middle of the spine (-322.7 ps).
Synthesis had shared the ingress's handshake gate with the equal gate of
the request queue at the middle. The broadcast valid to ``u_slice0`` missed
by 78.8 ps, since it waited for the 316-bit head select and then the hash.
Both were fixed in the RTL of T5.

The clock tree of T4 was the stock one. The tree builder put the slice clock
pins and every clock gate on one tree and the free registers on a second,
balanced against the slices' internal delay. The figures at the slow
corner, with placement parasitics, were as follows.

==========================  ====================================
Figure                      T4 after the tree
==========================  ====================================
Register clock latency      749.4 to 1,181.9 ps, mean 798.9 ps
Slice clock pins            508.9 to 533.8 ps
Setup after repair          -721.6 ps, 12,089 endpoints
Hold after repair (fast)    -358.9 ps, 1,237 hold buffers
Own cells                   66,455 (30,683 buffers)
==========================  ====================================

The worst setup path launched at the middle return register at 899 ps and
was captured by a reorder-buffer clock gate at the east end at 533 ps,
because the gate hung on the slice pins' tree. The worst hold path went the
other way, from the west port to the reorder buffer's count, whose leaf
came 1,254 ps after the edge through a chain of wire buffers.

Global routing (first result kept, no rounds) gave the figures below.

=================  ==============================
Figure             T4 global route
=================  ==============================
Overflow           1,313,527 (M2 534,239, M4 362,795, M3 142,913)
Wire length        4,963,350 um
Setup (slow)       -1,075.3 ps
Hold (fast)        -262.2 ps
=================  ==============================

The overflow lies along the upper edge of the spine and in the first
gcells of the slice row, where 14,100 slice pins come down and the slice
obstructions leave no horizontal track, as in T3b. Detailed routing was
started with its first pass only, on six threads. After 35 minutes of pin
access and track assignment it had routed for another 30 minutes without
reaching its first 10% mark and had grown to 24 GB, so it was stopped to
keep the memory for the slice run S8. The top has no GDS from this session.

3 T5: one tree for registers and gates
======================================

T5 takes the slice clock pins off the clock net before the tree is built,
so that registers and clock gates share one tree. Afterwards each slice pin
gets its own BUFx12f two rows below it, fed from the tree net whose arrival
comes nearest the register mean less the slice's internal delay (183 ps,
the mean of the S7 views' clock-tree paths at both corners).

==========================  ====================  ====================
Figure (slow corner)        T4                    T5
==========================  ====================  ====================
Register clock latency      mean 798.9 ps,        mean 947.0 ps,
                            spread 432.5 ps       spread 466.4 ps
Slice clock pins            508.9 to 533.8 ps     661.3 to 709.3 ps
Setup after repair          -721.6 ps             -622.3 ps
Failing endpoints           12,089                11,491
Hold after repair (fast)    -358.9 ps             -213.6 ps
Hold buffers                1,237                 1,196
==========================  ====================  ====================

The slice pins now meet the register mean less the slice's internal delay,
and hold improved by 145 ps. The spread of the register latency did not
shrink. Grouped by unit, the means lie between 773 and 976 ps, and the
spread comes from a few leaves: the reorder buffer and the reset copy at
the west end reach 1,273 ps, and the east return register starts at
768 ps. The west end's leaf is a chain of wire buffers from the middle,
which the tree builder does not balance against the rest.

The worst setup path of T5 (-622.3 ps) is again the middle return
register's output to the reorder buffer's gates, with 1.39 ns of slew. That
output also feeds a scan input 600 um away at the east end: the chains are
joined again by clock branch at the start of the tree stage, after
placement's buffering, and the long hop hung 113 fF on the register. T6
runs ``repair_design`` after the chains are joined.

Its global route kept 1,329,177 track units of overflow (M2 540,094) and
read -1,215.9 ps of setup and -223.9 ps of hold, about as T4.

4 T6: the scan hops buffered
============================

``repair_design`` after the chains are joined found 266 nets over the slew
limit and put 774 buffers on 260 of them. The tree is that of T5.

==========================  ====================  ====================
Figure (after the tree)     T5                    T6
==========================  ====================  ====================
Setup (slow)                -622.3 ps             -507.1 ps
Setup TNS                   -2,617.9 ns           -1,303.5 ns
Failing endpoints           11,491                10,876
Hold (fast)                 -213.6 ps             -205.4 ps
Own cells                   67,098                67,892
==========================  ====================  ====================

The failing endpoints of T6 after the tree, timed again with ``scan_en``
at 0, are listed in this table. Scan inputs are still timed, because the
scan flop's arcs from SI carry no condition on SE.

==================  =========  ============================================
Endpoint            Count      Worst
==================  =========  ============================================
Flop D              7,956      -362.7 ps, ``u_tx_rob.response_data``
Slice inputs        2,925      -298.1 ps, ``u_slice0/rx_req_data``
Clock-gate enables  25         -480.5 ps, request-queue entry gate
Scan inputs         13         -507.1 ps, a 1.4 mm hop from the transmit
                               reorder buffer to the receive one
Output ports        22
==================  =========  ============================================

The global route of T6 kept 1,329,044 track units of overflow, and read
-867.3 ps of setup and -187.7 ps of hold (fast).

5 Open
======

- The register tree needs a designed trunk along the spine with balanced
  leaves at both ends; the stock builder leaves 466 ps of spread.
- The spine's upper edge has no room for the slices' pins. A pin escape
  band between the spine and the slice row, or fewer horizontal spine wires
  at the slice edge, is needed before the top can be routed.
- The chains are joined by clock branch after placement, which leaves
  hops across the die. In the functional mode sign-off holds ``scan_en``
  at 0, but the scan inputs stay timed at the functional period, so the
  chain order must keep hops short.
- No top GDS, no top sign-off run and no flat timing were made, for the
  reasons above.
