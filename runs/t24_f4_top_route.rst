.. ===========================================================================
.. t24_f4_top_route.rst : run T24 routed and signed off, flat run F4
.. ===========================================================================

=====================================================
Run T24 routed, its sign-off and flat run F4
=====================================================

1 Change
========

T24 is the top of the fifth freeze (Ifakara-QPC flow runs, section 2.5)
as ``make signoff-top-build`` builds it on the final slice S13: views of
S13 after its ECO passes, placement, tree and global route at commit
c5981e3 (record of runs S13, T22 and T23, section 4.1). This record
takes it from its global route through detailed route, the final stage
and the GDS, at the flow of commit d72504b, which for these stages equals
that of c5981e3. The slice is S13's final database.

- Detailed route: ``make top-route`` (twelve threads), from T24's
  ``5_1_grt.odb`` and its guides.
- Final stage and GDS: the flow's ``do-finish`` and ``do-gds`` on four
  threads.
- Sign-off: ``signoff run signoff/qpc_top.toml`` with every check but
  routing, bench, coverage and mutants (section 4).
- Flat timing: ``make flat-timing`` on both final netlists (section 5).

2 Detailed route
================

The detailed route ran four passes on twelve threads in 4 h 22 min, with
a peak of 44.2 GB (the machine has 47 GB, so nothing else ran beside it).
The violations after each pass are listed in the table below against
T12, the last top routed before the spine of run T13.

=====  ==========  ==========
Pass   T12         T24
=====  ==========  ==========
1      40,034      742,796
2      8,950       193,285
3      5,711       183,517
4      592         169,692
=====  ==========  ==========

After the fourth pass, by kind and layer (from the router's log):

==============  ======  ======  ======  ======  ======  ======
Kind            M2      M3      M4      M5      M6      M7
==============  ======  ======  ======  ======  ======  ======
Short           16,278  13,708  21,961  6,517   8,278   397
EOL keep-out    10,923  13,789  20,757  11,868  5,187   1,068
EOL spacing     2,822   3,963   2,177   2,000   544     302
Metal spacing   2,654   4,005   1,725   1,782   774     306
==============  ======  ======  ======  ======  ======  ======

Cut spacing adds 5,094 (V3), 4,800 (V4), 1,334 (V5) and 1,148 (V6), and
cut shorts 1,882 (V2) to 117 (V6). The wire lies 0.32 m on M2, 1.41 m
on M3, 1.55 m on M4, 0.88 m on M5, 1.62 m on M6 and 0.09 m on M7
(5.86 m in all). The router's report file lists at most 10,000
violations of a kind, so it does not give where all of them lie.

3 Cause: the lane plan's guides
===============================

T12 had no lane plan. Since run T13 the lane wires of the spine buses
(LANE_LAYERS: return chains, fill-message chains and request broadcasts
on M6, the other lane buses on M4) are taken from the router's own route
after global route and laid by ``lane_plan.tcl`` as a trunk in the gcell
row of the net's middle load, with a via stack at every pin; the guides
that the detailed router follows come from these segments. The router's
congestion report is made before the plan (overflow 243, M6 51, M4 86),
so no figure of the global route counted what the plan asks for, and no
top with the plan had been routed in detail before T24.

``scripts/lane_use.py`` counts the horizontal wires that cross each gcell
(0.57 um) in T24's ``lane_plan.segments``, the guides of its detailed
route, against the layer's tracks a gcell:

=====  ======  ==========  ====  ==================
Layer  Tracks  Gcells      Most  Gcells over tracks
=====  ======  ==========  ====  ==================
M2     14.6    194,678     17    11
M4     11.9    571,211     29    15,307
M6     8.9     531,190     45    90,552
=====  ======  ==========  ====  ==================

The plan put 30,896 nets (1.16 m on M4, 1.74 m on M6) into rows where
up to 45 wires cross one M6 gcell of 8.9 tracks: the bits of a bus share
their load rows, so their trunks share one gcell row. The detailed router
has to leave the guides there, which matches the first pass's M5 and M6
end-of-line keep-outs and shorts (139,190 and 82,092) and the M4 ones.
The violations that stay on M2 to M4 after four passes were not traced
to a cause; the via stacks that the plan puts at every load pin in the
pin's gcell are one candidate.

The plan now takes, for each trunk, the row nearest to its middle load
row, within LANE_PLAN_ROWS (24) rows, that has a free track in every
gcell the trunk crosses, counting the router's own wires of every other
net and leaving the share of each gcell that the platform's layer
adjustment keeps free (LANE_PLAN_FILL 0.75 of the router's capacity of
the gcell); it reports the most wires a gcell and the gcells over the
router's capacity (FLW-0977). 

Trial T25 ran the global route again with this plan from T24's tree, in a
build folder of its own (36 min on four threads, the plan 7 min of it):

==================================  ====================  ====================
Figure                              T24                   T25
==================================  ====================  ====================
Setup at global route               -258.4 ps, -337.5 ns  -257.8 ps, -347.5 ns
Hold at global route, FF / SS       -53.2 ps / -67.6 ps   -53.2 ps / -67.6 ps
Overflow before the plan            243                   243
M6, most wires a gcell              45                    10
M6 gcells over 8.9 tracks           90,552                7,767
M4, most wires a gcell              29                    15
M4 gcells over 11.9 tracks          15,307                2,722
Trunks with no row free (FLW-0978)  (not counted)         5,811
==================================  ====================  ====================

The figures over tracks are ``scripts/lane_use.py`` on each run's
segments file; against the router's own capacity of each gcell the plan
reports 1,589 M6 and 1,325 M4 gcells over (FLW-0977). T25 was not routed
in detail: a detailed route of the top takes over four hours, which did
not fit after T24's.

4 Sign-off
==========

The final stage's own report (flow's extraction, one corner at a time)
reads setup -464.2 ps at SS (TNS -813.5 ns) and hold -56.4 ps at FF and
-43.1 ps at SS, with 102,113 own cells, 56,543 of them buffers, 4,076
hold cells and 4,422 clock cells. Its own drop analysis, with its own
power of 0.214 W, reads 4.35% on VDD and 4.19% on VSS.

A ``signoff run signoff/qpc_top.toml`` (``-j 10``) was made on T24's
final database and GDS with these checks: lock, design, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals and record. It left out routing (about three
hours on one core in T12), drc and lvs (a GDS with the 169,692
violations of section 2, whose figures would describe the lane plan's
failure and not the design), and bench, coverage and mutants, which the
checks of every landing run. The run was stopped after 57 minutes, before
it printed a verdict. The results that it printed:

============  ========  ====================================================
Check         Result    Figure
============  ========  ====================================================
lock, design  pass
size          fail      44,670 cells in the synthesised netlist, buffers and
                        ties aside, against at most 42,000 (1.5 times the
                        28,000 planned); T12 passed
equiv, rtl    pass      compared with scan_en = 0
structure     pass
gatesim       pass      22 of 22 items
grid          fail      8,844 supply pins on no net: the 4,422 clock cells
macros        pass
parasitics    pass
corners       pass
crossings     pass
placement     pass
electrical    fail      slew: 4,404 pins over 320 ps at SS (3,098 TT, 3,052
                        FF), worst 1.179 ns at ``u_tap3/_0527_/A2``;
                        capacitance: 26 pins over, worst ``u_tap3/_0789_/Y``
                        141.9 fF against 92.16 fF
slack         open      setup -464.2 ps SS (8,370 of 39,156 endpoints,
                        -809.2 ns), -260.1 ps TT, -141.7 ps FF; outputs
                        -58.5 ps SS (2); hold -56.4 ps FF (271), -42.9 ps
                        TT (55), -53.1 ps SS (26)
others        stopped   clocks, power, ir, sdc, constrained, exceptions,
                        levels, goals and record: the run was stopped at
                        57 min, while one timing audit ran; power had
                        written only its clock step, ir nothing
============  ========  ====================================================

The worst setup path at SS starts at ``u_tap3/tx_grant_copy[5]_reg``,
whose inverter and a ``BUFx3`` drive 108.6 fF at 293.7 ps of slew into
the tap's return-chain gate (447 ps), and runs down the transmit west
return chain through ``u_tap2`` to ``u_tap0`` into
``u_tx_west_return.return_data[190]_reg``. The worst hold paths are
``u_slice3``'s status outputs into the event counters (FF, TT) and
``rx_req_write`` into the ingress register (SS). The capacitance and the
worst slew misses lie in ``u_tap3``; how far the routing violations
lengthened these nets was not traced.

The grid miss is the flow's: the tree's post step marks the clock cells
do-not-touch, so that the repair keeps them as built, and the final
stage's ``global_connect`` passes over such cells. From commit 5bf20a7
the tree's post step joins the supply pins before it marks them. The
cells stand in rows whose rails carry VDD and VSS, so the GDS is joined;
the database is not.

5 Flat run F4
=============

F4 times T24 flat with all eight slices of S13 inside it, by ``make
flat-timing`` with ``FLAT_TOP_SPEF`` set to the sign-off's extraction of
T24 (each corner's file) and each slice's SPEF the sign-off's extraction
of S13, read once for each instance by its path. The figures of the four
sessions are listed in the table below (setup at SS, hold at FF, in ps).

============  ==========  ===============  ==================
Session       WNS         TNS (ns)         Failing endpoints
============  ==========  ===============  ==================
func, SS      -464.2      -1,375.8         13,594
func, FF      -79.9       -42.4            1,739
shift, SS     +4,350.0    0                0
shift, FF     -79.9       -42.4            1,739
============  ==========  ===============  ==================

Setup gains 106 ps on F2 (-570.2 ps) and equals the top's own final
figure. Hold at FF is 20.8 ps worse than F2's -59.1 ps.

The mean clock arrival at the registers of each slice and of the top is
listed in the table below (ps).

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Corner     0       1       2       3       4       5       6       7       Top
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS         690.6   622.3   608.3   589.0   582.4   620.3   627.1   650.5   689.3
FF         487.4   427.2   417.9   387.4   388.3   423.7   427.5   448.9   473.7
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

``u_slice0`` is clocked 108 ps after ``u_slice4`` at SS (F2: ``u_slice4``
76 ps after ``u_slice1``).

The slack of every slice port group in every placement is in
``runs/f4_flat/ports.rst`` (tables) and ``runs/f4_flat/ports.csv`` (all
figures), both generated by ``scripts/flat_timing.tcl``. Read against
the earlier questions:

- Payload across slices. From one slice into the next the payload now
  meets hold in every placement (``pl_in_data`` +14 to +118 ps at
  ``u_slice1`` to ``u_slice7``; F2: -34 ps). At ``u_slice0``, whose
  payload comes from the top's ports, it misses by 80 ps, the worst hold
  of the run.
- Budget version 2. Every input that the top launches meets hold at the
  slice's registers in every placement: requests, grants and
  configuration from +16 ps (``fl_req_grant`` at ``u_slice0``), fill
  responses from +140 ps. The hold misses at slice ports are outputs into
  the top's registers (``u_slice3``'s status outputs -63 to -65 ps, fill
  requests down to -35 ps), that is the top's hold.
- Setup at slice inputs misses by up to 412 ps (``tx_req_data`` at
  ``u_slice7``) and at outputs by up to 380 ps (``fl_req_data`` at
  ``u_slice7``): the top's wires, not the slices' budgets.

6 Open
======

- Detailed route of the top with the new lane plan (T25 was judged at
  global route only), then the sign-off's routing, DRC and LVS checks.
- The clock cells' supply pins: fixed in the flow at the tree (commit
  5bf20a7), so the next top run must start from the tree.
- Top size: 44,670 synthesised cells against 42,000.
- Top setup (-464.2 ps) and hold (-79.9 ps flat, at the payload from the
  top's ports into ``u_slice0``).
- The violations that stay on M2 to M4 after four passes were not traced.
