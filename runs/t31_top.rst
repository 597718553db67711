.. ===========================================================================
.. t31_top.rst : run T31, scan flops and scan enable of the top
.. ===========================================================================

======================================================
Run T31: launching scan flops and the scan-enable tree
======================================================

1 Change
========

T31 is the top of the fifth freeze (RTL 15a4146) on the final slice S13,
built again from its floorplan with the flow of commit 107199b. It
answers the two largest misses of T28's sign-off (record of runs T26 to
T29, section 7).

- Launching flops. Placement gives an SDFHx1 whose output net spans more
  than 40 um its x4 twin, but the tree's post step joins the scan chains
  again by clock branch, which lengthens such nets after that point. The
  post step now applies the same rule once more after the new scan hops
  (1,920 flops), and frees SDFHx2 to SDFHx4 for the setup repair after
  the tree. The flops stay barred for synthesis, which must map no scan
  flop.
- Scan enable. The leaf buffers of the scan-enable tree, one for each
  40 um square of scan flops, drove up to 226 flops in the middle and at
  the ends, and the flow's repair put a BUFx24 in front of each such group
  (1.02 ns of slew at SS on the routed wires). A leaf or branch buffer now
  takes at most SCAN_ENABLE_FANOUT (24) loads, taken in order along the
  row within its square: 525 leaf and 24 branch buffers, against 91 and 4.

Nothing else changed: no lane plan, the same tree, repair and router
settings, four threads up to global route and twelve in detailed route.

2 Clock tree and global route
=============================

The figures after the tree and at global route are listed in the table
below, with estimated and global-route parasitics.

===============================  ==============  ==============
Figure                           T28             T31
===============================  ==============  ==============
Setup after the tree (ps)        -87.6           -85.6
Setup TNS after the tree (ns)    -16.5           -8.3
Endpoints failing after the      5,304           3,670
tree
Hold at FF after the tree (ps)   -57.9           -56.7
Setup at global route (ps)       -439.8          -359.4
Setup TNS at global route (ns)   -495.5          -522.5
Hold at FF at global route (ps)  -53.2           -54.2
Own cells at global route        102,113         103,025
Overflow at global route         243             439
===============================  ==============  ==============

The worst path at global route is still a receive request broadcast into
``u_slice0``, now from an SDFHx4 (73.7 ps from the clock, against
224.8 ps for T28's SDFHx1 in the final stage). Four of its eight
repeater hops read 110 to 209 ps with the router's layers and the other
four 63 to 69 ps::

     2   17.74   73.08   73.69  804.11 ^ u_rx_request_queue.head_entry[293]_reg/QN (SDFHx4_ASAP7_75t_L)
     1   27.60   30.36  208.54 1120.38 v spine_repeater17442/Y (BUFx12f_ASAP7_75t_L)
     1   24.47   24.52   63.31 1582.58 v spine_repeater17446/Y (BUFx12f_ASAP7_75t_L)

The total grows from -495.5 to -522.5 ns; which endpoints it moved was
not traced.

3 Detailed route
================

The detailed route ran four passes on twelve threads in 1 h 43 min, with
a peak of 37.8 GB. The violations after each pass are listed in the table
below.

=====  ==========  ==========
Pass   T28         T31
=====  ==========  ==========
1      28,532      26,762
2      3,982       4,013
3      2,871       2,761
4      61          66
=====  ==========  ==========

The 66 left are 24 metal spacings (18 on M3), 15 end-of-line keep-outs,
12 rechecks, 8 shorts, 4 end-of-line spacings and 3 cut spacings (V3,
V4), on M1 to M4. The wire lies 0.48 m on M2, 1.64 m on M3, 2.05 m on
M4, 0.84 m on M5, 0.96 m on M6 and 0.11 m on M7 (6.08 m in all), as in
T28.

4 Final stage and sign-off
==========================

The routed top is shown below (slices white, flip-flops green, other
cells and fill grey), drawn by ``scripts/layout_picture.py`` from T31's
final DEF.

.. image:: ../doc/figures/qpc_top_t31_final.png

The final stage's own report reads setup -384.7 ps at SS (TNS
-672.2 ns) and hold -53.4 ps at FF and -67.7 ps at SS, with 103,025 own
cells, 57,469 of them buffers, 4,609 hold cells and 4,462 clock cells.

A ``signoff run signoff/qpc_top.toml -j 10`` was made on a copy of the
final database and GDS (``-D layout``), taken while the final stage's
report still ran, with the checks of T28's run (record of runs T26 to
T29, section 7) and drc and antenna; routing, bench, coverage and
mutants were left out. The results that differ from T28's are listed in
the table below.

============  ========  ====================================================
Check         Result    Figure
============  ========  ====================================================
slack         open      setup -384.7 ps SS (8,130 of 39,160 endpoints,
                        -671.7 ns), -200.8 ps TT (359), -88.6 ps FF (36);
                        outputs met (T28: -56.1 ps); hold -68.9 ps SS (4),
                        -57.9 ps TT (5), -54.4 ps FF (60)
electrical    open      slew: 1,046 pins over 320 ps at SS (531 TT, 449
                        FF), worst 687.5 ps at ``u_tap3/_0457_/A2``
lvs           open      5 shorts, at the 8 shorts that the detailed route
                        left
drc           open      8 markers in 4 rules (M4.AUX.3, M4.S.1, M4.S.2,
                        V4.S.1-2-3) on the 789 of 3,942 windows checked, at
                        two of the route's leftover violations
ir            pass      VDD 1.24% (8.71 mV), VSS 1.22% (8.56 mV), against
                        2.0% (T28: 1.36% and 1.25%)
============  ========  ====================================================

Lock, design, size (open, 44,670 cells), equiv, rtl, structure, gatesim,
crossings, placement, macros, grid, power, parasitics and corners gave
T28's results. Clocks, sdc, constrained, exceptions, levels, goals and
record had not ended when the run was stopped at 2 h 21 min, at the end
of the working time, in the timing audits of the shift mode, so the
clock slew and port skew of T31 have no figure; T28's stand.

The worst setup path is the receive request broadcast from
``u_rx_request_queue.head_entry[304]_reg`` to ``rx_req_qpn[12]`` of
``u_slice0``. The SDFHx4 now takes 83.7 ps. Four of the eight repeater
hops take 74 to 77 ps and the other four 111 to 169 ps. The head register
is clocked 344 ps after ``u_slice0``'s clock pin at SS, and the slice's
view asks for the data 162.8 ps before that pin's next edge, which leaves
about 315 ps for 0.78 mm::

     2   23.90   91.40   83.65  851.27 ^ u_rx_request_queue.head_entry[304]_reg/QN (SDFHx4_ASAP7_75t_L)
     1   29.04   39.10  169.23 1117.86 v spine_repeater17298/Y (BUFx12f_ASAP7_75t_L)
     2   35.24   21.04   73.95 1191.81 v spine_repeater17299/Y (BUFx12f_ASAP7_75t_L)

In T28's sign-off the worst path into the head registers (from the
ingress register at the port, 0.7 mm away) missed by 173.9 ps, so a
head register clocked earlier would move the miss from one leg to the
other and not remove it. Every hold miss left is the one input
``rx_req_write`` into ``u_rx_ingress/ingress_write_reg``; the tree's hold
repair stays at -74.6 ps there in every round, and why it inserts no
delay on that net was not found.

5 Flat run F6
=============

F6 times T31 flat with all eight slices of S13 inside it (``make -j2
flat-timing`` with ``FLAT_TOP_SPEF`` set to the sign-off's extraction of
T31, 24 min). The figures of the four sessions are listed in the table
below (setup at SS, hold at FF, in ps).

============  ==========  ===============  ==================
Session       WNS         TNS (ns)         Failing endpoints
============  ==========  ===============  ==================
func, SS      -413.0      -1,317.3         13,360
func, FF      -92.7       -24.3            1,537
shift, SS     +4,346.8    0                0
shift, FF     -92.7       -24.3            1,537
============  ==========  ===============  ==================

The worst setup path is the receive request broadcast into ``u_slice0``,
as in the top's sign-off, and the worst hold path ``rx_req_write`` into
the ingress register (F5: the payload into ``u_slice0``, -80.5 ps, now
-62 ps). The slack of every slice port group in every placement is in
``runs/f6_flat/ports.rst`` and ``runs/f6_flat/ports.csv``, both generated
by ``scripts/flat_timing.tcl``.

6 Open
======

- Setup at the request broadcasts (-384.7 ps), held by the slow repeater
  hops on the router's layers. The plan of the M6 buses gained 71 ps at
  T28's global route (trial T29); its global route on T31's tree was
  started twice and stopped both times by the memory guard, beside the
  sign-off and flat runs, so it has no figure.
- Hold at ``rx_req_write`` (-68.9 ps at SS, -92.7 ps flat at FF).
- 66 router violations, behind 5 LVS shorts and 8 DRC markers.
- The sign-off's routing check was not run on T31, and was stopped on
  T28 (a tile took 11.7 GB beside this run's detailed route).
