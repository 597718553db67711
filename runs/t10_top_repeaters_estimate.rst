.. ===========================================================================
.. t10_top_repeaters_estimate.rst : top run T10, lane repeaters and estimate
.. ===========================================================================

=================================================================
Run T10: lane repeaters every 100 um and the routed wire estimate
=================================================================

1 Cause
=======

Run T9 lost 525 ps of setup between the tree (-232.7 ps, placement
parasitics) and global route (-757.6 ps). The lane wires of the trials on
T8's tree lay 58% on M2, 35% on M4 and 7% on M6, while the placement
estimate took the mean of M4 and M6 (record of run T9, section 1). Every
repair before routing therefore saw lane hops about half as slow as they
came out, and a 200 um hop on M2 took 190 to 400 ps. The lanes cannot take
the wires off M2 without overflow (record of run T9, section 3).

The drop at the west strip of port buffers in T7 (3.04%) came from the
feed of that strip: its current of about 7 mA reached it over 30 um of M8
from the first bump column at x = 29.94 um, then down one M7 strap and one
M5 strap.

2 Changes
=========

The changes are listed in the table below by commit.

=======  ===================================================================
Commit   Change
=======  ===================================================================
c1ec14e  bump grid of 41 columns 35.76 um apart from x = 12 um, so that the
         end columns stand over the strips of port buffers; M9 straps at
         17.88 um; feed points regenerated
ddd932b  lane repeaters every 100 um (``REPEATER_SPACING``); horizontal
         wire estimate from the layer mix of the trials (34.8 ohm/um and
         0.186 fF/um in place of 16.1 ohm/um and 0.183 fF/um)
=======  ===================================================================

A 100 um hop on M2 takes about 80 ps by the Elmore delay of its wire and
the repeater, so two of them cost about 160 ps where one 200 um hop cost
190 ps or more.

3 Results
=========

T10 is the flow of commit ddd932b run from synthesis to the tree on four
threads, and its global route at commit de96c33 on two, with the slice
views of S8. ``resize.tcl`` placed 17,734 lane repeaters on 2,911 nets
(T9: 7,828 on 2,514). The figures are listed in the table below, at the
slow corner for setup and the fast corner for hold.

==============================  ==============  ==============
Figure                          T9              T10
==============================  ==============  ==============
Setup after the tree            -232.7 ps       -334.3 ps
Setup TNS after the tree        -868.5 ns       -2,043.5 ns
Setup at global route           -757.6 ps       -543.1 ps
Setup TNS at global route       -3,647.0 ns     -2,667.2 ns
Hold at global route (fast)     -21.5 ps        -26.6 ps
Global-route overflow           5,644           5,289
Own cells after the tree        75,887          81,107
==============================  ==============  ==============

The tree stage now sees most of the routed delay: the gap between the
tree and global route fell from 525 ps to 209 ps, and setup at global
route gained 214 ps. The figure after the tree is worse because the
estimate no longer counts on M4 and M6.

The worst path at global route runs from the receive queue's head to
``u_slice0/rx_req_data[141]`` (-543.1 ps). Its parts are listed in the
table below.

=================================================  ==========
Part                                               Delay
=================================================  ==========
head register clock (six branch delay buffers)     806.4 ps
head register, clock to QN                         73.4 ps
head select: buffers, OA222 and inverter           242.5 ps
two wire buffers                                   121.1 ps
seven lane repeaters, 85 to 97 ps each             639.9 ps
last wire into the slice pin                       88.5 ps
=================================================  ==========

The slice's clock pin is reached at 443.6 ps, so the slice's registers
are clocked at about 637 ps (193 ps inside the slice), while the head
register is clocked at 806.4 ps. The branch balance delays every branch
to the latest gated branch, so this launch comes about 170 ps after the
capture clock inside the slice. The transmit broadcast to ``u_slice7``
misses by 537.9 ps the same way.

4 Trial T11: a taller spine
===========================

The specification sizes the spine from the 2,343 wires of its quarter cut
on M4 and M6 (128.4 um), but the tap bands and the halo take 30.24 um of
the spine's height, so the lanes of T7 to T10 were only 98 um high. T11
(branch ``t11``, commit 004f32d, not on main) is T10 with a 163.08 um
spine, so that the lanes hold 133 um, and with half of M2 taken from the
lanes (``LANE_ADJUSTMENTS`` M2 0.5). The die grows from 227.88 to
262.44 um in height and the bump grid gets a seventh row. It was run from
synthesis to global route on two threads. The figures are listed in the
table below.

==============================  ==============  ==============
Figure                          T10             T11
==============================  ==============  ==============
Setup after the tree            -334.3 ps       -442.9 ps
Setup at global route           -543.1 ps       -596.6 ps
Setup TNS at global route       -2,667.2 ns     -3,152.1 ns
Hold at global route (fast)     -26.6 ps        -18.8 ps
Global-route overflow           5,289           941
M2 demand, M4 demand            3.41 M, 2.19 M  2.54 M, 2.95 M
Own cells after the tree        81,107          82,756
==============================  ==============  ==============

The taller spine takes most of the overflow away and moves wires from M2
to M4, but setup does not gain. On the worst path, again the receive
broadcast to ``u_slice0``, the 100 um lane hops still take 45 to 95 ps
each, which is mostly the repeater's own delay at the slow corner, and
the last wire up to the slice pin, now 35 um longer, takes 107 ps at
323 ps of slew. The head register is clocked at 811.8 ps. The spine
height therefore stays at 128.52 um on main, and T11 stands as the
measure of what a taller spine gives.

5 Open
======

- The branch balance should aim at the slice registers' clock arrival
  (slice pin and internal delay), not at the latest top branch: the head
  registers of both request queues launch about 170 ps late.
- The lane repeaters take 85 to 97 ps for each 100 um.
- The end bands' inner edges hold the global route's overflow and, in T7,
  the routing violations and DRC markers.
- The top's own cells rose to 81,107.
- T10 was not routed further than global route.
- Four runs since T7 (T8 to T11) have each changed the spine's physical
  design, and the broadcasts from the request queues still miss by 540 to
  600 ps at global route: the head select (240 to 330 ps), a launch about
  170 ps late and some 700 um of repeated lane leave no room in one
  period. The remaining changes are in the RTL, after the freeze: a head
  register that holds the selected request, so that the broadcast starts
  at a register, or the plan's spare cycle of latency spent on a register
  stage along the broadcast, which lengthens the credit loop by a cycle.
