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

7 Sign-off
==========

A whole ``signoff run signoff/qpc_top.toml`` was made on the T12 GDS and
database, on fifteen cores, in 3 h 2 min. The checks run side by side,
and the routing check, on one core, took 10,894 s of it. It ran every check, with
the slice's figures taken from its own whole run on S10. The result of
each check is listed in the table below.

============  ========  ====================================================
Check         Result    Figure
============  ========  ====================================================
lock, design  pass
bench         pass      15 of 15 items
coverage      pass      100% of lines and branches
mutants       pass      100% of the mutants, 90% of those in control
                        logic
gatesim       pass      22 of 22 items, on the synthesised and the final
                        netlist
size          pass
equiv, rtl    pass      the scan inputs of ``u_slice0`` now match (T7:
                        8 inputs differed)
structure     pass
crossings     pass
placement     pass
grid          pass
macros        pass
power         pass      969.3 mW, 922.7 mW of it in the eight slices
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
antenna       n/a       the kit has no antenna rules
slack         open      setup -494.4 ps (SS), -321.2 ps (TT), -240.6 ps
                        (FF); outputs -93.8 ps (SS); hold -56.9 ps (SS),
                        -49.4 ps (TT), -49.8 ps (FF)
electrical    open      slew over 320 ps on 1,615 pins at SS, 420 at TT,
                        351 at FF
clocks        fail      port skew 44.7 ps at SS (2 of 3,008 registers);
                        clock-pin slew 69.8 ps at TT (10 of 9,380 pins),
                        not yet listed when the run started
ir            open      VDD 13.74%, VSS 13.43% at the slices' supply nodes;
                        top cells 3.45% and 3.05%
drc           open      10 rules, 102 markers on the 672 windows checked
lvs           open      68 shorts
routing       open      565 rule violations, 141 shorts by trace, no
                        opens
levels        open      the slice's own run has open misses
record        open      no recorded row for the top yet
goals         pass
============  ========  ====================================================

The run ended as below. Its only failed item is the clock-pin slew at
the core reset synchroniser, which ``signoff/pending`` did not list when
the run started and lists now; every other miss was open under a pending
row::

  SIGNOFF FAIL qpc_top (not signed off): 21 passed; failed: clocks; open:
  routing, ir, drc, lvs, slack, electrical, levels, record; not applicable:
  frozen, antenna, rebuilt, faults

The clocks check was then run again alone (``--only clocks``, 59 min on
four cores) with the new row in place, and read OPEN with the same three
items open under their rows.

The clock figures of the run are listed in the table below. Insertion
delay is the mean clock arrival at the top's registers, and the hold
cells are those that the flow inserted (section 6).

==========================  =========  =========  =========
Figure                      SS         TT         FF
==========================  =========  =========  =========
Insertion delay (clk)       751.4 ps   576.0 ps   476.6 ps
Insertion delay (pclk)      177.2 ps   127.1 ps   98.8 ps
Port skew (clk, func)       44.7 ps    34.4 ps    29.4 ps
Port skew (pclk)            6.3 ps     4.4 ps     3.2 ps
Worst clock-pin slew        ..         69.8 ps    ..
Hold cells                  1,518
==========================  =========  =========  =========

The check reads the clock-pin slew at TT alone, against 60 ps, and
judges the port skew of ``clk`` in the functional mode against 42 ps
and every other against 500 ps (3,008 port registers of ``clk`` and 46
of ``pclk``).

Against T7 the routed top has improved on every physical count: slew
misses at SS fell from 9,032 pins to 1,615, routing violations from 908
to 565 and shorts by trace from 237 to 141, LVS shorts from 105 to 68,
DRC markers from 199 to 102, and the port skew from 63.0 ps to 44.7 ps.
Of the routing violations 427 lie at the east band's inner edge (x =
1,375 to 1,405 um) and 78 at the west band's (x = 55 to 85 um).
The scan outputs no longer miss, because each chain now ends on a top
flop by the scan ports. The remaining output misses are 17 bits, 14 of
them receive response data, one transmit response bit and two fill
request bits (-11.0 ps at worst). The response registers lie far from
their ports: the path from
``u_rx_rob.response_data[240]_reg`` to its port takes 485 ps at SS, 170
ps of it in the flop, which drives a long wire at 268 ps of slew.

Hold misses at every corner lie on the fill link, from the slices'
``fl_req_data`` outputs into the arbiter's registers at the middle of
the spine. The capture clock of those registers passes five branch delay
buffers and a clock gate, and reaches them at 928.5 ps at SS, where the
slice's own output changes at 756.0 ps::

  413.2   u_slice3/clk (qpc_slice)
  756.0 v u_slice3/fl_req_data[215] (qpc_slice)
  878.3 v u_fill_link.middle_data[215]_reg/D (SDFHx1_ASAP7_75t_L)
  928.5 ^ u_fill_link.middle_data[215]_reg/CLK (SDFHx1_ASAP7_75t_L)
         -56.9   slack (VIOLATED)

The drop figures are new in kind. T7 counted the slices at 0 W, and the
sign-off now counts each with the 115.3 mW of its own run, 165 mA a
slice. The solver draws that current at the middle of each of the
slice's 18 M6 pin stripes, which the top's M7 straps cross every
10.8 um, so the slices' nodes read 96.2 mV (VDD) and 94.0 mV (VSS).
Top cells alone read 3.45% on VDD, below ``u_slice6`` at x = 1,169 um,
and 3.05% on VSS. With about 1.3 A of slice current on a die of
0.33 mm2 the bumps and the M8 and M9 straps of this grid carry too
little, so the grid needs more feed points and wider top straps in the
next top build.

8 Flat timing with the sign-off extraction
==========================================

Flat timing was run again with the top's SPEF from this sign-off run
(run F3). The sign-off's extraction of T12 equals the flow's own except
for the header, so F3 gives the figures of F2 to the last digit: setup
-570.2 ps at SS and hold -59.1 ps at FF in the functional mode, with the
same per-port table.

9 Open
======

- The top's setup target is missed by design of the spine (section 4).
- Hold on the fill link (section 7) and slew on 1,615 pins need an ECO
  on the routed top, and the clock pins of the core reset synchroniser
  a leaf of their own.
- The grid misses the top's drop share with the slices' current
  counted (section 7).
- The routing violations, DRC markers and LVS shorts lie mostly at the
  end bands' inner edges, as in T7.
