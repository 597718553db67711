.. ===========================================================================
.. t13_spine_wiring.rst : top run T13, spine wires on planned layers
.. ===========================================================================

=================================
Run T13: spine wiring by layer
=================================

1 Cause
=======

The routed top T12 misses setup by 494.4 ps at the slow corner. Its lane
wires lie mostly on M2, where a repeated lane crosses about 0.87 ps/um,
against about 0.55 ps/um expected for repeated M4 and 0.47 ps/um for
repeated M6 (record of run T12, section 4). Most of its global-route
overflow and most routing violations, DRC markers and LVS shorts of T7
and T12 lie at the inner edges of the end bands.

T13 lays the spine out for a plan by layer. Every lane wire longer than
about 0.2 mm runs on M4 or M6, and M2 and M3 in the lanes are left to
local wiring and repeater pins. The return chains, the fill message chains
and about 150 bits of the request broadcasts go on M6, and the rest of the
broadcasts, the port buses to the queues, the far return legs and the fill
response go on M4. T13 uses the RTL of main (commit 27b705e) and the slice
views of S10, and was judged at global route. No detailed route was run.

2 Spine height
==============

The spine height follows from the wires of the quarter cut (specification,
section 10.2) on the two layers and from the tracks that the top grid
leaves them. The track pitches are those of the platform, and the free
tracks were counted on the floorplan across two strap pitches of the
lanes. The figures are listed in the table below.

===========================================  ===========  ===========
Figure                                       M4           M6
===========================================  ===========  ===========
Track pitch                                  0.048 um     0.064 um
Tracks                                       20.83 /um    15.63 /um
Tracks blocked across a strap                33.3%        7.1%
Free tracks                                  13.89 /um    14.51 /um
Wires of the quarter cut by the plan         1,380        965
Lane height at 65% of the free tracks        152.9 um     102.3 um
===========================================  ===========  ===========

M6 loses the tracks under its own strap pairs (two straps of 0.288 um,
0.096 um apart, every 10.8 um). M4 carries no strap, but the grid joins the
M1 and M2 rails to every M5 strap through a stack of vias, whose M4 landing
blocks about 1.9 of the 5.6 M4 tracks of each row at every strap. A long
wire crosses a strap every 10.8 um, so it can use only two thirds of M4.
Without that loss the plan's M4 wires would need 101.9 um of lane.

The lanes span the spine less two margins of 8 um, the tap band of
28.08 um and the macro halo of 2.16 um, so the spine is its lane height
plus 46.24 um. M4 sets it at 199.1 um, a die of 1,454.4 x 298.5 um and
434,100 um2, over the top's limit of 380,000 um2. The spine is therefore
the tallest that stays within the limit on whole rows, with the slice row's
lower edge on the grid common to the M4 and M6 tracks (0.192 um):
161.352 um, a die of 1,454.4 x 260.82 um and 379,337 um2. Its lanes are
115.1 um high and hold 1,599 free M4 tracks and 1,670 free M6 tracks. The
plan's split fills them to 86% (M4) and 58% (M6), and all 2,343 wires at
one share would fill both to 72%.

3 Changes
=========

The changes are listed in the table below by commit.

=======  ===================================================================
Commit   Change
=======  ===================================================================
ec0fffc  ``scripts/spine_layers.tcl`` and ``make spine-layers``, the report
         of section 4
7dd1205  spine of 161.352 um and die of 1,454.4 x 260.82 um
7dd1205  lane repeaters (BUFx12f) every 200 um
7dd1205  each chain hop between taps taken down to a lane of its own
7dd1205  every gate whose loads all lie in an end band joins that band
7dd1205  the fences end where the tap bands begin
7dd1205  M2 cut by 80% in the lanes at global route
7dd1205  horizontal wire estimate on the plan's mix of M4 and M6
         (16.8 ohm/um, 0.184 fF/um, in place of 34.8 ohm/um and
         0.186 fF/um)
a618dc5  lane plan after global route (``LANE_LAYERS`` and
         ``flow/top/lane_plan.tcl``), section 6
393eef5  drop buffers below slice pins far from their driver
         (``SLICE_DROP_LENGTH``), section 8
393eef5  the whole broadcasts on M6, section 6
=======  ===================================================================

Two fixes were found on the way. With the spine at 161.352 um the middle
and end fences ended one row inside the tap bands, and the legaliser's
region check failed on 27 cells of that row, so the fences now end where
the bands begin. The first version of the lane plan read only the planned
nets back into the router, which left every other net without a route in
the session. The flow's own report then read setup -281.1 ps at global
route, where the saved database reads -757.7 ps. The plan now writes the
router's segments of every other net into the same file.

4 Layer report
==============

``make spine-layers SPINE_DB=...`` reads a database after global route,
where it takes the router's segments, or a routed one, where it takes the
wires and the extracted parasitics. It finds the legs of each bus by the
names at their ends: a driver or input port, the repeaters and buffers
behind it, and the loads. The buses are listed in the table below.

======================  ===================================================
Bus                     Leg
======================  ===================================================
``port_to_queue``       input port ``tx_req_*`` or ``rx_req_*`` to its
                        request queue
``request_broadcast``   any driver to a slice pin ``tx_req_*`` or
                        ``rx_req_*``
``return_chain``        tap gate to the next tap, whose chain ends in a
                        return register
``fill_message_chain``  tap gate to the next tap, whose chain ends in the
                        fill link
``fill_response``       any driver to a slice pin ``fl_rsp_*``
``far_return_leg``      ``u_tx_east_return`` or ``u_rx_west_return`` to its
                        loads
======================  ===================================================

For each bus it gives the share of the horizontal wire on M2, M4 and M6,
and the delay from the driver to the farthest load of its longest leg at
the slow corner, over that leg's length in x. Timing uses global-route
parasitics, or extracted ones on a routed database, as the flow does. The
report also counts the horizontal wires across six cuts of the spine, each
moved onto the nearest M5 strap, against the tracks of each layer that the
grid leaves free there, and sums the router's congestion markers by place.

The script stops with a ``FAIL spine layers`` line and a non-zero exit
when the database has neither global routes nor wires, or when a bus
matches no net. ``make spine-layers-bad`` runs both cases, and both fail
as they must::

  FAIL spine layers: 4_cts.odb has neither global routes nor wires
  FAIL spine layers: no net of fill_response in 5_1_grt.odb

The second case opens the fill response pins of every slice
(``tests/cases/spine_layers/fill_response_cut.tcl``). On T12 the report
gives setup -523.1 ps at global route and -494.4 ps on the routed
database, the figures of the flow's own reports.

5 Runs
======

T13 is the flow of commit 7dd1205 run from synthesis to the tree on six
threads, with the slice views of S10. After the tree it gives setup
-365.4 ps (T12: -303.0 ps) and hold -25.1 ps at the fast corner, with
83,085 own cells (T12: 81,263). The worst path after the tree runs from
the grant copy in ``u_tap7`` through four chain hops of about 205 ps each
into ``u_tx_east_return``. The global routes of that tree database are
listed in the table below.

=====  ================================================================
Route  Settings
=====  ================================================================
T13a   M2 cut by 80% in the lanes, router's own layers
T13b   as T13a, with ``-resistance_aware`` and
       ``-critical_nets_percentage 30``
T13c   as T13a, with the lane plan: chains and the 136 control bits of
       the broadcasts (queue-pair number, mask, sequence, write, valid)
       on M6, the other buses on M4
T13d   as T13c, with the whole broadcasts on M6
T13e   as T13d, with the fill response on M6 as well
T13f   as T13d, with drop buffers below slice pins far from their driver
=====  ================================================================

T13a, T13b, T13c and T13f were run as the flow's global-route stage (42,
55, 46 and 44 minutes). The router's part of T13c gave T13a's figures to
the unit, so
T13d and T13e were made by the plan's own steps (``grt.tcl``) on the
database of T13a, in about five minutes each. Every figure below was read
by ``make spine-layers`` from the saved database.

The figures of each route are listed in the table below, with setup at the
slow corner.

==============================  =========  =========  =========  =========  =========  =========  =========
Figure                          T12        T13a       T13b       T13c       T13d       T13e       T13f
==============================  =========  =========  =========  =========  =========  =========  =========
Spine height (um)               128.52     161.352    161.352    161.352    161.352    161.352    161.352
Die area (um2)                  331,429    379,337    379,337    379,337    379,337    379,337    379,337
Overflow, router                5,241      198        214        198        198        198        167
Overflow on M2, M4, M6          3,045,     10, 45,    11, 17,    10, 45,    10, 45,    10, 45,    9, 59,
                                1,636,     130        176        130        130        130        88
                                545
Overflow at the bands' edges    5,203      0          0          0          0          0          0
Setup WNS (ps)                  -523.1     -834.0     -752.1     -757.7     -757.7     -757.7     -607.3
Setup TNS (ns)                  -2,582.2   -4,058.0   -3,155.8   -3,179.8   -2,935.9   -2,857.0   -2,933.7
==============================  =========  =========  =========  =========  =========  =========  =========

The overflow at the bands' edges is that of the router's congestion
markers within 15 um of x = 71.1 um and x = 1,383.3 um. The overflow of
T13c to T13f is the router's, before the plan, whose own use of M4 and M6
is measured at the cuts (section 6).

T13f is the flow's present setting. Its 1,695 drop buffers raise the own
cells to 84,780. The flow's own report of T13f reads the same WNS but a
TNS of -2,211.0 ns, and hold at the fast corner of -67.2 ps (T13a:
-26.8 ps) on scan hops from the return registers at the middle into the
request queue. The TNS that ``make spine-layers`` reads from the saved
database is the higher one, and is the figure given here.

6 What moved the buses
======================

The share of each bus's horizontal wire on M2, M4 and M6 is listed in the
table below for the routes that differ in it.

====================  ============  ============  ============  ============  ============  ============
Bus (M2/M4/M6, %)     T12           T13a          T13b          T13c          T13d          T13f
====================  ============  ============  ============  ============  ============  ============
port_to_queue         50 / 41 / 8   10 / 45 / 45  9 / 40 / 51   0 / 100 / 0   0 / 100 / 0   0 / 100 / 0
request_broadcast     64 / 28 / 9   16 / 74 / 10  15 / 69 / 16  6 / 77 / 18   6 / 9 / 85    1 / 2 / 98
return_chain          53 / 39 / 9   10 / 55 / 35  7 / 32 / 61   2 / 1 / 97    2 / 1 / 97    2 / 1 / 97
fill_message_chain    53 / 42 / 6   9 / 56 / 35   7 / 36 / 56   2 / 1 / 97    2 / 1 / 97    2 / 1 / 97
fill_response         68 / 25 / 8   14 / 76 / 10  15 / 78 / 8   5 / 92 / 3    5 / 92 / 3    1 / 99 / 0
far_return_leg        58 / 37 / 5   13 / 40 / 47  14 / 58 / 28  2 / 98 / 0    2 / 98 / 0    2 / 98 / 0
====================  ============  ============  ============  ============  ============  ============

The delay of each bus's longest leg for each micrometre of its length is
listed in the table below, in ps/um at the slow corner. The chains' legs
are single hops of about 205 to 235 um between taps, the others 700 to
880 um long.

====================  ======  ======  ======  ======  ======  ======  ======
Bus                   T12     T13a    T13b    T13c    T13d    T13e    T13f
====================  ======  ======  ======  ======  ======  ======  ======
port_to_queue         0.831   0.798   0.771   0.702   0.702   0.702   0.702
request_broadcast     0.805   0.819   0.552   0.763   0.593   0.593   0.595
return_chain          0.516   0.768   1.091   0.546   0.546   0.546   0.546
fill_message_chain    0.823   1.368   0.968   0.875   0.875   0.875   0.875
fill_response         0.909   1.050   1.152   0.684   0.684   0.541   0.731
far_return_leg        0.997   0.749   0.879   0.827   0.827   0.827   0.828
====================  ======  ======  ======  ======  ======  ======  ======

The region adjustment of M2 in the lanes (T13a) took the lanes' wire off
M2, from 50 to 68% to 10 to 16%, but the router chose between M4 and M6 by
room alone. The broadcasts and the fill response went 74 to 76% onto M4,
the far return legs and port buses about half onto M6, and what was left
on M2 sat in the middle of lane hops: one 200 um hop of the receive
broadcast ran 134 um of its length on M2 and took 194 ps.

A further route with M4 cut by 40% in the lanes as well as M2, without
the plan, was meant to show whether a cut of M4 sends the buses to M6.
The cut took M4's resources from 6.74 M to 4.89 M units. The router's
second extra round was still running after 25 minutes, where the rounds
of T13a took about 5 minutes each, and the run ended in that round after
50 minutes with no figure.

Resistance-aware and timing-critical routing (T13b) added 0.43 M units of
routing demand on M6 and 0.49 M on M7 to T13a's, and gave the broadcasts'
longest leg 0.552 ps/um. It chose by net, not by bus. The chains went 56 to
61% onto M6 and yet slowed to 1.0 to 1.1 ps/um, the fill response stayed
78% on M4, and setup gained 82 ps of WNS and 902 ns of TNS over T13a. The
route took 55 minutes against 42.

The lane plan (T13c to T13f) put every bus on its planned layer, 97% of
the chains on M6 and 92 to 100% of the M4 buses on M4. The router is not
told the plan: it routes every net as in T13a, and ``grt.tcl`` then routes
each lane net of a planned bus as a trunk on its layer in the gcell row of
its loads, joined to each pin by a via stack or an M5 jog, and saves the
result as guides. Route guides are therefore what moved the buses. They
keep the plan through detailed routing only as far as the detailed router
follows its guides, which was not checked.

The wires across the cuts of T13c and T13d, against the tracks that the
grid leaves free over the spine's height, are listed in the table below.

=========  ==============  ==============  ==============  ==============
Cut (um)   T13c M4         T13c M6         T13d M4         T13d M6
=========  ==============  ==============  ==============  ==============
67.6       1,049 (47%)     282 (12%)       1,015 (45%)     316 (13%)
251.0      1,227 (54%)     939 (40%)       996 (44%)       1,170 (50%)
672.2      2,139 (95%)     906 (39%)       1,627 (72%)     1,418 (61%)
780.4      1,516 (67%)     842 (36%)       1,004 (45%)     1,354 (58%)
1,201.6    1,339 (59%)     959 (41%)       845 (37%)       1,453 (62%)
1,385.0    959 (43%)       312 (13%)       957 (42%)       314 (13%)
=========  ==============  ==============  ==============  ==============

With the plan's split, the cut beside the middle fence needs 95% of its
free M4 tracks, because the broadcast data of both engines, the port buses
into the fence and the far return legs out of it all pass there on M4.
With the whole broadcasts on M6 (T13d) no layer exceeds 72% at any cut,
and the broadcasts' longest leg gains 0.17 ps/um. T13e also moves the fill
response, which then crosses 0.541 ps/um, but M6 rises to 70 to 73% at
three cuts. The flow keeps the split of T13d, and T13f, routed by the flow
with it, holds 73% of M4 and 62% of M6 at the worst cuts. The longest
leg of the fill response reads 0.731 ps/um in T13f against 0.684 in T13d,
which was not traced.

7 End bands
===========

In T12 the end bands held the registers of the reorder buffers, the
ingresses and the near return registers, but not their gates, which
synthesis names generically. The entry and output multiplexers of each
reorder buffer spread east of its band, and about 4,000 of T12's
global-route wires crossed the band's inner edge between them and their
registers: 1,776 from the reorder buffer's registers and 2,162 from
generic gates at x = 71.1 um. That is where T12's overflow stood (5,203
of its marker overflow), as did most of the routing violations of T7 and
T12.

The floorplan now adds to each end band every gate whose loads all lie in
it, until no more do: 9,414 gates at the west end and 9,415 at the east
end. In T13a to T13f no congestion marker lies within 15 um of either
inner edge, and the cuts there carry 42 to 48% of the free M4 tracks and
7 to 14% of M6. The congestion maps of T12 and T13a below show the west
end, the middle and the east end of the spine, 240 um each
(``make spine-picture``, from the router's own capacities and use).

.. image:: ../doc/figures/t12_grt_congestion.png

.. image:: ../doc/figures/t13a_grt_congestion.png

The dark columns at the inner edges of T12 are gone in T13a. The middle
fence's edges are now the busiest places, with the 25 units of marker
overflow that remain.

8 Lane delay
============

At the slow corner, a 200 um hop of the BUFx12f lane repeater took 151 to
174 ps on planned M4 (T13c) and 88 to 133 ps on planned M6 (T13d), that is
0.75 to 0.87 ps/um on M4 and 0.44 to 0.66 ps/um on M6. M6 meets the
plan's figure of about 0.47 ps/um, but M4 at this spacing does not meet
its 0.55 ps/um. The last hop of a lane to a slice pin without a drop
buffer ran up to 200 um along the lane and up to 150 um up to the slice
row, and took 185 to 361 ps with 556 to 1,084 ps of slew at the pin. The
drop buffers of T13f serve those pins.

The worst path of T13a to T13e is not a lane. The transmit valid of
``u_slice6`` left an INVx3 183 um along and 67 um below its pin, a net
shorter than the repeater spacing and so never strung, and reached the
pin at 804 ps of slew (-757.7 ps). At T12's spacing of 100 um such a net
is strung. With the drop buffers of T13f the worst path is the transmit
valid of ``u_slice7`` (-607.3 ps). It starts at a queue entry register
whose wire climbs to the tap band and back around the middle fence
(364 ps of slew), and an INVx4 of the valid's decode drives a whole lane
hop of 200 um (190 ps), because only buffers count as lane repeaters::

  202.02 1107.30 ^ u_tx_request_queue.g_entry[0].entry[310]_reg/QN (SDFHx1_ASAP7_75t_L)
  154.28 1261.58 v _32069_/Y (XNOR2x2_ASAP7_75t_R)
  ...
  190.00 1909.52 ^ _32268_/Y (INVx4_ASAP7_75t_R)
  108.38 2017.90 ^ spine_repeater19381/Y (BUFx12f_ASAP7_75t_L)
   73.00 2090.90 ^ slice_drop42774/Y (BUFx4f_ASAP7_75t_L)
         -607.34   slack (VIOLATED)

9 Open
======

- Setup at global route is -607.3 ps (T12: -523.1 ps), TNS -2,933.7 ns
  (T12: -2,582.2 ns). The queue's head select loses about 350 ps to wires
  that the router takes around the middle fence, now the busiest place
  of the spine, and a logic cell that drives a whole lane hop is not
  strung with the lane.
- The flow's report of a planned route gives a TNS about 720 ns lower
  than the saved database (T13f), so the figures of ``make spine-layers``
  stand in this record.
- Whether a cut of M4 in the lanes sends the buses to M6 is not known,
  since the route that tried it ended without a figure (section 6).
- No detailed route was run. The planned layers reach the detailed router
  only as guides, and whether it keeps them, and what it leaves at the
  middle fence's edges, is not known.
- The router routes every net before the plan and counts the planned
  nets on the layers it chose itself. The plan's own use of M4 and M6 is
  known only at the six cuts.
- At 200 um a BUFx12f hop on M4 takes 0.75 to 0.87 ps/um at the slow
  corner. ``REPEATER_SPACING`` and ``REPEATER_CELL`` in ``config.mk`` are
  to take the figures of a characterisation of one lane at the slow
  corner, which was not run here.
- The chain hops on lanes (0.546 ps/um on M6) are no faster than T12's
  hops inside the tap bands (0.516 ps/um), because each hop goes down to
  its lane and back up. The worst path after the tree is a transmit chain.
- The die of 379,337 um2 is 0.2% under the top's limit. The bump sources
  of the drop analysis (``scripts/bump_sources.py``) still take a die
  227.88 um high, and no drop analysis was run.
- T13 uses the RTL of main. The revision with an ingress register for
  each engine and chains one bit wider was not run.
