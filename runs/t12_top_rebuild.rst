.. ===========================================================================
.. t12_top_rebuild.rst : top run T12, rebuild with the views of S10
.. ===========================================================================

=====================================================
Run T12: the top rebuilt with the routed slice of S10
=====================================================

1 Purpose
=========

T12 is the top of ``make signoff``: the flow of main (commit da19450, the
spine of T10) from the slice views to GDS, built by ``make
signoff-top-build`` with the routed slice of S10 and its views. It is the
first routed top since T7, and the first with the top scan segment behind
``u_slice7``, the clock roots without spacing rules, the lane repeaters
every 100 um and the bump grid with a column over each end strip.

The slice stages came from the stage cache of S10, whose flow files equal
those of main. Its clock-tree stage ran on three threads, where the flow
now gives eight. The whole sign-off run of the slice (record of run S10,
section 6.1) was made on the same database.

2 Clock offset between the slices and the top
=============================================

The record of run T10 (section 5) proposed to aim the branch balance at
the slices' register clock, since the request-queue head registers launch
about 170 ps after the slices' registers. Before T12 the tree database of
T10 was timed again at the slow corner, through the slice pins in both
directions. The worst slack of each direction is listed in the table
below.

=========  ==========================  ========================================
Slice      Into the slice              Out of the slice
=========  ==========================  ========================================
u_slice0   -334.3 ps (rx_req_data)     -332.2 ps (rx return register)
u_slice3   not read                    -172.9 ps (tx return register)
u_slice7   -332.9 ps (tx_req_data)     -273.3 ps (fill link wait register)
=========  ==========================  ========================================

The paths out of the slices miss by as much as the paths into them. On the
worst, ``u_slice0``'s response data reaches its pin 463.4 ps after the slice
clock pin, then runs through four taps of the half chain, each an AO21 and
a repeater of 200 to 210 ps together, into the return register. The
capture there is 215 ps after the slice clock pin, which the path already
uses::

  466.4  466.4   clock network delay (propagated)
  463.4  929.7 ^ u_slice0/rx_rsp_data[9] (qpc_slice)
  ...
   43.0 1796.5 ^ u_rx_west_return.return_data[9]_reg/D (SDFHx1_ASAP7_75t_L)
  681.3 1521.3   clock network delay (propagated)
                -332.2   slack (VIOLATED)

Moving the slice clocks later would trade the one direction against the
other, so the branch balance and the slice clock pins are left as they are.

3 Results to global route
=========================

The stages from the slice views to global route took 1 h 40 min on four
threads. The figures are listed in the table below, at the slow corner for
setup and the fast corner for hold.

==============================  ==============  ==============
Figure                          T10             T12
==============================  ==============  ==============
Setup after the tree            -334.3 ps       -303.0 ps
Hold after the tree (fast)      ..              -23.2 ps
Setup at global route           -543.1 ps       -523.1 ps
Setup TNS at global route       -2,667.2 ns     -2,582.2 ns
Hold at global route (fast)     -26.6 ps        -24.0 ps
Global-route overflow           5,289           5,241
Own cells after the tree        81,107          81,263
Branch delay buffers            1,021           1,050
==============================  ==============  ==============

The overflow lies on M2 (3,045), M4 (1,636) and M6 (545), again at the
inner edges of the end bands (x = 1,380 um and 70 um). The worst path is
again the receive broadcast from the queue head to ``u_slice0``
(-523.1 ps). The third is a transmit request from its port to the queue
at the middle of the spine (-508.2 ps): the port's 340 ps of input delay,
a port buffer and six lane repeaters of 87 to 233 ps, and a last wire of
376 ps slew::

  340.00 1160.37 v input external delay
   48.97 1211.43 v input3557/Y (BUFx2_ASAP7_75t_L)
  233.37 1444.80 v spine_repeater22509/Y (BUFx12f_ASAP7_75t_L)
   88.56 1533.36 v spine_repeater22510/Y (BUFx12f_ASAP7_75t_L)
  ...
  124.91 1976.78 v u_tx_request_queue.g_entry[2].entry[100]_reg/D (SDFHx1_ASAP7_75t_L)
         -508.22   slack (VIOLATED)

4 Reach of one cycle
====================

A lane repeater every 100 um takes 85 to 90 ps at the slow corner, so a
repeated lane crosses about 0.87 ps/um. Each of the three legs of a
request crosses about 0.7 mm in one cycle: from the engine's port to the
queue at the middle (cycle 0), from the queue to the far slice (cycle 1),
and from the far slice back to the half row's return register (cycle 5).
The table below sets each leg's fixed part against what the period leaves
for the lane, with 25 ps of uncertainty and about 40 ps of setup taken
off.

=====================  ==================================  ==========  ===========
Leg                    Fixed part                          Left for    0.7 mm of
                                                           the lane    lane
=====================  ==================================  ==========  ===========
port to queue (tx)     340 ps input delay                  435 ps      610 ps
port to queue (rx)     420 ps input delay                  355 ps      610 ps
queue to far slice     head clock 165 ps late, clock to    about
                       output and head select 315 ps       300 ps      610 ps
far slice to return    slice clock to output 463 ps,       about
                       less 215 ps of clock offset         530 ps      610 ps
                                                                       plus 4 taps
=====================  ==================================  ==========  ===========

No leg fits at this reach. Registering the queue head would take the head
select off the second leg, and a later slice clock would help the second
leg and hurt the fourth by the same amount (section 2). The first leg has
no logic to take out. The legs need lanes about twice as fast, which only
M6 gives and which the spine's lanes cannot hold for all the buses
(record of run T9, section 3), or a register stage on each leg, which the
latency limit of seven cycles does not allow (specification, section
3.2). The top's setup target is therefore listed with its best figure in
``signoff/pending`` after five spine designs (T7 to T11) and the rebuild T12.

5 Detailed route
================

The detailed route ran four passes on twelve threads in 2 h 54 min, with a
peak of 32 GB. The violations after each pass are listed in the table
below.

=====  ==========  ==========
Pass   T7          T12
=====  ==========  ==========
1      40,535      40,034
2      9,278       8,950
3      6,185       5,711
4      966         592
=====  ==========  ==========

Of the 592 left, 430 lie at the east band's inner edge (x = 1,375 to
1,405 um) and 95 at the west band's (x = 55 to 85 um), where the global
route left its overflow. By kind they are 241 end-of-line keep-outs, 151
shorts, 79 metal spacings, 55 end-of-line spacings, 36 cut spacings, 27
rechecks and 3 cut shorts. The wire lies 1.93 m on M2, 1.13 m on M3,
1.26 m on M4, 0.36 m on M5, 0.36 m on M6 and 0.04 m on M7, of 5.09 m.

6 Final stage and own checks
============================

The flow's final report, with its own extraction read into each corner,
gives setup -494.4 ps at the slow corner and hold -49.8 ps at the fast
corner and -56.9 ps at the slow one. The top's own cells are 81,265, of
which 45,014 are buffers, 1,518 hold cells and 3,483 clock cells. The GDS
holds the slice GDS of S10. The picture below is drawn from the final
DEF by ``scripts/layout_picture.py`` (slices as outlines, flip-flops
green).

.. image:: ../doc/figures/qpc_top_final.png

The project's own checks ran on the final databases, with the results
listed in the table below.

=============================  =============================================
Check                          Result
=============================  =============================================
``make check-scan-top``        PASS: 8 chains of 9,475 to 9,484 flops and
                               the ``pclk`` chain of 248, 76,062 scan
                               flops, none off a chain
``make check-levels``          PASS: SLVT 15.1% of 82,885 top cells and
                               13.9% of 39,832 slice cells, slice
                               utilisation 52.63%, seven channels of
                               11.448 um
=============================  =============================================

7 Open
======

- The sign-off of T12 has not been run. The top's rows in
  ``signoff/pending`` hold the figures of T7 until it is.
- The top's setup target is missed by design of the spine (section 4).
- The 592 routing violations lie mostly at the end bands' inner edges, as
  in T7.
- Hold at the fast corner is -49.8 ps in the flow's final report, against
  -24.0 ps at global route.
