.. ===========================================================================
.. t26_t29_top_route.rst : runs T26 to T29, lane plan and detailed route
.. ===========================================================================

=====================================================
Runs T26 to T29: the lane plan and the detailed route
=====================================================

1 Change
========

The top of the fifth freeze (RTL 15a4146) was built again from its clock
tree on the final slice S13, after the tree's post step began to join the
supply pins of the clock cells (commit 5bf20a7). The four runs share one
placement and one tree and differ only after it.

====  ======================================================  =============
Run   Global route                                            Reached
====  ======================================================  =============
T26   lane plan with free rows (commit f1cf919)               first pass of
                                                              detailed route,
                                                              stopped at 30%
T27   T24's tree, no plan, repair at global route (trial)     setup repair,
                                                              stopped
T28   no plan, the router's own layers (commit 3c7b9fa)       GDS
T29   plan of the M6 buses only, trunks without a free row    global route
      left to the router (trial)
====  ======================================================  =============

The first build stopped in the tree's setup repair with ``EST-0104
inconsistent parasitics state``: ``global_connect`` leaves the estimate
stale. The post step estimates the parasitics again after it (commit
190fec0). After the tree T26 reads setup -87.6 ps and hold -57.9 ps at FF,
as T24 did, with 4,422 clock cells whose supply pins are now joined.

2 Lane plan in detailed route (T26)
===================================

T26 gave the same global route as the trial T25 (record of run T24,
section 3): setup -257.8 ps, and the plan's own report::

  [INFO FLW-0977] lane plan: M4 at most 15 wires a gcell, 1325 gcells over capacity
  [INFO FLW-0977] lane plan: M6 at most 10 wires a gcell, 1589 gcells over capacity
  [INFO FLW-0978] lane plan: 5811 trunks found no row with a free track

The first pass of its detailed route was stopped at 30%, where the
violations stood at half of T24's and still seven times T28's
(router's progress lines):

========  =========  =========  =========
Pass 1    T24        T26        T28
========  =========  =========  =========
10%       52,450     29,420     (not kept)
20%       243,006    115,615
30%       306,305    149,794
100%      742,796               28,532
========  =========  =========  =========

A plan that lays trunks outside the router's own count of tracks is not
routable at this size, whatever rows it picks: each trunk also brings a
via stack from M1 at every load pin and an M5 jog to its row, and
neither is counted against the tracks. The plan was turned off for T28.

3 Repair at global route (T27)
==============================

The flow skips the stock repair after global route and repairs after the
tree on placement parasitics. T27 ran the stock repair on T24's tree with
the router's own layers: ``repair_design`` strung 722 buffers on 467 nets
over the slew limit (44 min), and the setup repair then started from
-282.6 ps. The run was stopped in the setup repair, because the detailed
route of T26 needed the memory. Without the repair the same route reads
-439.8 ps (T28), so the slew repair alone is worth 157 ps on this tree:
the lane wires that the router lays on M2 and M3 reach their loads at
several hundred picoseconds of slew.

4 Router's own layers (T28)
===========================

T28 routed in 1 h 17 min on twelve threads (peak 36.5 GB). The violations
after each pass are listed in the table below.

=====  ==========  ==========  ==========
Pass   T12         T24         T28
=====  ==========  ==========  ==========
1      40,034      742,796     28,532
2      8,950       193,285     3,982
3      5,711       183,517     2,871
4      592         169,692     61
=====  ==========  ==========  ==========

The 61 left are 29 rechecks, 13 metal spacings (11 on M3), 7 shorts, 6
end-of-line keep-outs, 4 cut spacings (V3, V4) and 2 end-of-line
spacings, on M1 to M6. The wire lies 0.48 m on M2, 1.65 m on M3, 2.06 m on M4, 0.83 m on
M5, 0.96 m on M6 and 0.10 m on M7 (6.07 m in all). Global route kept 243
track units of overflow, as before the plan.

Setup at global route is -439.8 ps (TNS -495.5 ns), hold -53.2 ps at FF.
The worst path is the receive request broadcast from
``u_rx_request_queue.head_entry[88]_reg`` to ``rx_req_data[53]`` of
``u_slice0`` at the far west end, through nine BUFx12f repeaters of 73 to
115 ps each::

     2   33.95   24.27  111.19 1115.05 v spine_repeater15564/Y (BUFx12f_ASAP7_75t_L)
     1   24.84   21.39  109.82 1224.87 v spine_repeater15565/Y (BUFx12f_ASAP7_75t_L)

The routed top is shown below, drawn by ``scripts/layout_picture.py``
from T28's final DEF.

.. image:: ../doc/figures/qpc_top_t28_final.png

The final stage's own report (one corner at a time, the flow's
extraction) reads setup -469.6 ps at SS (TNS -734.1 ns) and hold
-61.8 ps at FF and -42.4 ps at SS, with 102,113 own cells.

5 Plan of the M6 buses within the tracks (T29)
==============================================

T29 ran the global route again from T28's tree with two changes to the
plan, in a build folder of its own (the plan script of commit ce162dc,
LANE_LAYERS set to the three M6 buses): only the return chains, the
fill-message chains and the request broadcasts are planned (on M6), and a
trunk that finds no row with a free track keeps the router's own route
instead of taking the least used row::

  [INFO FLW-0975] lane plan: 1076550 um on M6
  [INFO FLW-0976] lane plan: 11229 nets
  [INFO FLW-0977] lane plan: M6 at most 10 wires a gcell, 3 gcells over capacity
  [INFO FLW-0978] lane plan: 7639 trunks found no row with a free track and keep the router's route

The figures at global route of the three routes are listed in the table
below.

==========================  =============  =============  =============
Figure                      T26 (plan)     T28 (none)     T29 (M6 only)
==========================  =============  =============  =============
Setup WNS (ps)              -257.8         -439.8         -368.5
Setup TNS (ns)              -347.5         -495.5         -356.9
Hold at FF (ps)             -53.2          -53.2          -53.2
M6 gcells over capacity     1,589          (no plan)      3
Trunks left to the router   none           (no plan)      7,639
==========================  =============  =============  =============

T29's worst path is the fill-message pick of ``u_slice7`` into the grant
copies of ``u_tap7``: the pick register, an SDFHx1, drives 26.6 fF at
352.9 ps of slew, and the AND2x6 at the tap reaches its ten loads at
330.9 ps. Both are slew misses that a repair at global route strings, as
in T27. The detailed route of T29 was not run: the machine's memory went
to the sign-off run of T28.

6 Flat run F5
=============

F5 times T28 flat with all eight slices of S13 inside it, by ``make -j2
flat-timing`` with ``FLAT_TOP_SPEF`` set to the sign-off's extraction of
T28 (each corner's file) and each slice's SPEF the sign-off's extraction
of S13, read once for each instance by its path (24 min on four threads a
session, two sessions at a time). The figures of the four sessions are
listed in the table below (setup at SS, hold at FF, in ps).

============  ==========  ===============  ==================
Session       WNS         TNS (ns)         Failing endpoints
============  ==========  ===============  ==================
func, SS      -489.9      -1,422.9         13,942
func, FF      -80.5       -45.3            1,782
shift, SS     +4,363.6    0                0
shift, FF     -80.5       -45.3            1,782
============  ==========  ===============  ==================

The worst setup path is the receive request broadcast from
``u_rx_request_queue.head_entry[18]_reg`` into the input queue of
``u_slice0`` (``mask_q[15]``), 25.7 ps worse than F4. The worst hold
paths are the payload from the top's ports into ``u_slice0`` (-80.5 ps,
F4: -79.9 ps) and the receive request ports into the ingress register
(-77.0 ps). The slack of every slice port group in every placement is in
``runs/f5_flat/ports.rst`` (tables) and ``runs/f5_flat/ports.csv`` (all
figures), both generated by ``scripts/flat_timing.tcl``. Setup at the
slices' request inputs misses by up to 490 ps at ``u_slice0`` and 243 ps
at ``u_slice7``, at the two ends of the broadcasts.

7 Sign-off of T28
=================

A ``signoff run signoff/qpc_top.toml -j 10`` was made on T28's final
database and GDS with every check but routing (about three hours on one
core, run on its own, see below), bench, coverage and mutants, which the
checks of every landing run. It took 1 h 43 min. The drop check was run
again on its own (``--only ir``, 61 min), because the bump feed points of
``signoff/qpc_top.power.toml`` still belonged to the die of 227.88 um and
then, regenerated, put the top row's last point 0.07 um past the end of
the M9 straps (``power.sources ... lies on no wire of VDD``).
``scripts/bump_sources.py`` now keeps each feed point on its strap. The
results are listed in the table below.

============  ========  ====================================================
Check         Result    Figure
============  ========  ====================================================
lock, design  pass
size          open      44,670 cells in the synthesised netlist, buffers and
                        ties aside, against at most 42,000
equiv, rtl    pass      compared with scan_en = 0
structure     pass
gatesim       pass      22 of 22 items
crossings     pass
placement     pass
macros        pass
grid          pass      the one failing item was the stale pending row of
                        the clock cells' supply pins, now removed
power         pass      984.6 mW, each slice counted with the 115 mW of its
                        own run
ir            pass      VDD 1.36% (9.55 mV), VSS 1.25% (8.72 mV), against
                        2.0%, at the bump feed points (second run)
parasitics    pass
corners       pass
lvs           open      4 shorts, at the 7 shorts that the detailed route
                        left
drc           pass      the deck on 789 of the die's 3,942 windows; 638,514
                        markers in 18 rules that stock blocks break too are
                        not judged; the failing item was the stale pending
                        row, now removed
electrical    fail      slew: 3,448 pins over 320 ps at SS (2,514 TT,
                        2,484 FF), worst 1.019 ns at scan-enable pins in
                        the middle; capacitance passes
slack         open      setup -469.6 ps SS (8,469 of 39,156 endpoints,
                        -731.2 ns), -212.6 ps TT, -102.5 ps FF; outputs
                        -56.1 ps SS (2); hold -61.8 ps FF (265), -48.7 ps
                        TT (60), -46.6 ps SS (28)
clocks        fail      clock slew 97.4 ps at TT against 60 ps at
                        ``u_tap4/rx_grant_copy[6]_reg``, 8 of 11,228 pins;
                        port skew 30.6 ps at SS against 42 ps passes
sdc           pass      21 of 21 items
constrained   pass      19 of 19 items
exceptions    pass      3 of 3 items
levels        open      the slice's own run is SIGNOFF OPEN (S13)
goals         error     the bench's figures are measured only in a run with
                        bench
record        open      no top row in runs/signoff.csv
============  ========  ====================================================

The routing check was started on its own on the same database, on one
core; its result is in section 8.

The worst setup path at SS is the receive request broadcast from
``u_rx_request_queue.head_entry[18]_reg`` to ``rx_req_mask[15]`` of
``u_slice0``. Its launching register is an SDFHx1 whose output reaches
its spine inverter 29 um away and, since the scan chains were joined again
after the tree, a scan hop 32 um the other way: 35.5 fF, 459 ps of slew,
and 390 ps from the clock to the first repeater::

     2   35.5410    0.4589    0.2248    0.9598 ^ u_rx_request_queue.head_entry[18]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    8.2708    0.1180    0.1663    1.1261 v _36306_/Y (INVx4_ASAP7_75t_R)

The eight repeaters that follow take 73 to 111 ps for hops of about
100 um, on M4 with 24 to 38 um of M3 in each hop (the router's detours)
or on M5 and M6. 1,920 SDFHx1 in the final database drive a net that
spans more than 40 um: placement upsizes such flops, but the scan hops
that the tree's post step joins later are not counted, and the resizer
is barred from scan flops.

The scan-enable slew misses lie at leaf buffers that drive up to 226
flops in one 40 um square of the middle and the ends (a BUFx24 that the
flow's repair put in front of them, about 170 um of wire).
