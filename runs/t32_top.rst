.. ===========================================================================
.. t32_top.rst : run T32, hold delay cells and global-route trials
.. ===========================================================================

===============================================================
Run T32: hold delay cells, lane margins and resistance in route
===============================================================

1 Change
========

T32 builds the top of the fifth freeze (RTL 15a4146) from synthesis to
its clock tree, on views of the slice's clock-tree database, so that it
could start 30 minutes into the slice's own run. Five global routes
(T32a to T32e) then start from that one tree, each in a build folder of
its own, on four threads. They judge changes for the next routed top
against the three largest misses of T31 (record of run T31, section 6):
hold at ``rx_req_write``, overflow at global route, and the slow repeater
hops of the request broadcasts.

The views of a slice's tree are not those of the final slice. Their
clock arrival and pin timing differ, so the figures below compare the
trials with each other and not with T31.

The slice was built again from an empty build directory by ``make
slice-eco`` with the inputs of S13, beside these runs. Its threshold
swaps and hold buffers gave S13's figures line for line (record of runs
S13, T22 and T23, sections 2 and 2.1)::

  eco: after                        setup SS      3.1 ps  hold SS    -9.0  TT   -12.4  FF   -17.6 ps
  eco_hold: after                    setup SS      3.1 ps  hold SS     3.3  TT     4.8  FF    -5.7 ps

Its hold ECO routed clean after seven passes, as in S13. The last swap
pass, on the recipe's own extraction (S13 took the sign-off run's),
swapped the same 376 cells to a slower threshold and ended at S13's hold
figures (+5.0 ps SS, +5.8 ps TT, +2.4 ps FF). No sign-off run was made on
the rebuilt slice.

2 Clock tree and hold
=====================

The tree's hold repair again stopped short of its margin::

  [INFO RSZ-0046] Found 3312 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The post step of the tree now gives each endpoint that still misses hold
at either corner a delay cell (``HB4xp67`` in RVT, about 45 ps at FF and
90 ps at SS) in front of its pin, one a round, where setup at SS keeps
100 ps (commit 2ff552b, whose messages FLW-0986 and FLW-0987 the run
printed as 0946 and 0947). One round placed nine cells and left no miss
before legalisation::

  [INFO FLW-0946] hold round 0: 9 endpoints, 9 delay cells
  [INFO FLW-0946] hold round 1: 0 endpoints, 0 delay cells

The stage's own report after legalisation reads::

  setup slow  WNS    -29.6 ps  TNS    -1617.2 ps
  hold  fast  WNS     -0.5 ps  TNS       -1.4 ps
  hold  slow  WNS      4.5 ps
  own cells: cells 100604 buffers 55048 hold 3715 clock 4455

The worst hold path left is a scan hop inside the receive queue
(-0.5 ps). T31 read -56.7 ps at FF here, at ``rx_req_write``.

3 Global-route trials
=====================

The trials differ only in the router's settings and the lane plan. Their
figures at global route are listed in the table below (setup at SS, hold
at FF, with global-route parasitics).

=====  ============================================  ========  ==========  =======  ========
Trial  Global route                                  WNS (ps)  TNS (ns)    Hold     Overflow
=====  ============================================  ========  ==========  =======  ========
T32a   flow of commit 2ff552b (as T31)               -532.1    -667.5      -18.5    341
T32b   T32a, resistance in view for the worst 10%    -464.2    -334.1      -4.2     341
T32c   T32a, plan of the M6 buses (commit ce162dc)   -320.7    -505.1      -18.5    341
T32d   T32b, lanes 10 um from the blocks             -427.4    -241.6      -9.9     29
T32e   T32d, plan of the M6 buses                    -351.1    -126.0      -9.9     29
=====  ============================================  ========  ==========  =======  ========

Each took 58 to 73 minutes beside the slice's detailed routes, 18 of
them in pin access, and at most 10.7 GB.

3.1 Overflow at the lane edges
------------------------------

Of T32a's 341 track units of overflow, 333 lay in the first two gcells
(1.1 um) west of the middle fence (x = 676.0 to 677.2 um) and east of the
receive queue (x = 882.4 to 883.5 um), between y = 40 and 130 um, on
M2 (144), M4 (112) and M6 (72)::

  M2             3317684        836263           25.21%             4 /  0 / 144
  M4             6824843       3593721           52.66%             2 /  0 / 112
  M6             4407819       1695266           38.46%             2 /  0 / 72

Those are the first gcells of the lanes whose M2 the flow cuts by 80%,
right at the blocks' edges, where the wires that leave a block have not
yet spread over the rows. With the lanes starting 10 um from the blocks
(``LANE_EDGE_MARGIN``), T32d kept 29 units, 25 of them on M7::

  M2             3511851        835363           23.79%             1 /  0 /  2
  M6             4407819       1892410           42.93%             1 /  0 /  2
  M7             4060759        461617           11.37%             0 /  2 / 25

3.2 Resistance in the route
---------------------------

In T32a the worst path is a receive request broadcast into ``u_slice0``,
with hops of 100 um between ``BUFx12f`` repeaters of 79 to 174 ps. With
``-resistance_aware -critical_nets_percentage 10`` the hops of T32b's
worst path took 97 to 125 ps, the total fell by half, and hold at FF came
to -4.2 ps. Both settings are in the flow from commit 396fcc3.

3.3 Launching registers
-----------------------

T32d's worst path starts at ``u_rx_request_queue.head_entry[57]_reg``,
an ``SDFHx1`` whose output net spans 28 um to its spine inverter and
its scan hop, so that the 40 um rule of the flop upsizing left it at x1.
At global route it drives 19.8 fF in 157.8 ps with 259.8 ps of slew, and
the inverter after it takes 83.0 ps::

     2   19.82  259.75  157.77  829.89 ^ u_rx_request_queue.head_entry[57]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    3.86   57.65   83.04  912.93 v _36267_/Y (INVx4_ASAP7_75t_R)

In T32, 2,613 x1 flops span 20 to 40 um and 13 more than 40 um. The rule
now takes 20 um (commit ea7a1f5). It was not tried in a run of its own.

3.4 Plan of the M6 buses
------------------------

The plan of the M6 buses gained 211 ps in T32c, the most of any one
change, and 76 ps on top of T32d's settings in T32e, with the total down
to -126.0 ns. The router's own overflow figure does not count the plan's
wires (record of runs T26 to T29, section 5); the plan's report counts
them::

  [INFO FLW-0977] lane plan: M6 at most 10 wires a gcell, 2 gcells over capacity
  [INFO FLW-0978] lane plan: 7844 trunks found no row with a free track and keep the router's route

No planned route has yet been routed in detail, and T24 and T26 showed
that a plan can leave the detailed route far from converging, so the
plan stays off in the flow until a detailed route of T32e's settings has
been judged.

4 Open
======

- T32 was not taken through detailed routing, because the views of the
  slice's tree are not the final ones. The next routed top is built from
  synthesis on the final slice with the flow of commit ea7a1f5 or later.
- The plan of the M6 buses stays off until it has been routed in detail.
- The 20 um flop rule has no figure of its own.
