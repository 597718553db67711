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
