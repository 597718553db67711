# ---------------------------------------------------------------------------
# route.mk : global and detailed routing settings of qpc_top
# ---------------------------------------------------------------------------

# The eight slices bring 14,100 pins down to the upper edge of the spine.
# With the buses' repeaters on lanes, the tap cells spread over their bands
# and the payload buffers in the end strips, the first route of the
# placement kept 112,120 track units of overflow, against 1.33 M before
# (T6), and six rounds took it to 4,058 in 14 minutes. After the tree, ten
# rounds left 4,823 (T7), the last four taking 35 of 56 minutes, so six
# rounds are run. Timing was repaired after the tree.
#
# The router lays the spine's lane wires wherever there is room, and on
# M2 and M3 a 100 um repeater hop took up to 174 ps at SS (T32a). With
# the worst 10% of the nets by slack routed with the layers' resistance
# in view, every hop of the worst path took 97 to 125 ps, and global route
# read -464.2 ps and -334.1 ns against -532.1 ps and -667.5 ns (T32b).
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 6 -allow_congestion -verbose \
                                 -resistance_aware -critical_nets_percentage 10
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and the repair's own incremental route drops
# the congested routes before the parasitics are estimated (EST-0005).
export SKIP_ANTENNA_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt.tcl

# Shares of layers taken from the lanes between the dense blocks, so that
# the spine's long wires go up from M2. On T8's spine a cut of M2 moved the
# wires to M4 and overflowed it (record of run T9). On the spine of
# 161.352 um, M2 cut by 80% left 198 track units of overflow, and the lane
# wire lay 10 to 15% on M2, 40 to 76% on M4 and 10 to 47% on M6 (T13a).
export LANE_ADJUSTMENTS        = M2 0.8

# Lanes that began at the blocks' edges kept 333 of T32a's 341 track units
# of overflow in the first two gcells west of the middle fence and east of
# the receive queue, on every horizontal layer, where the wires leaving
# the block had not yet spread over the rows. Lanes that start 10 um away
# left 29 (T32d).
export LANE_EDGE_MARGIN        = 10

# Lane wires routed by plan after global route (lane_plan.tcl): triples of
# bus (as named by spine_buses.tcl), load pin pattern and layer. The plan
# is off. With it, the detailed route's first pass ended at 742,796
# violations (T24, trunks in the middle load row) and stood at 149,794 at
# 30% of the pass (T26, trunks spread to free rows, 5,811 of them without
# one), against 40,034 after the whole pass for T12, which the router
# routed alone. The plan is worth about 180 ps of setup at global route
# (T26 -257.8 ps, T28 without it -439.8 ps), the M6 buses alone within
# their tracks 71 ps (T29), and a slew repair at global route gained
# 157 ps on the router's own layers (T27).
export LANE_LAYERS             =
export LANE_PLAN_SPAN          = 20

# A trunk takes a row with a free track in every gcell that it crosses,
# counting the router's own wires of every other net, within this many
# rows of its middle load row, and leaves the share of each gcell that the
# platform's layer adjustment keeps free (0.25).
export LANE_PLAN_FILL          = 0.75
export LANE_PLAN_ROWS          = 24

# Slice pins farther than this from their driver get a drop buffer
export SLICE_DROP_LENGTH       = 100

# The router stops once a pass leaves no violation. Four passes left 61
# (T28) and 66 (T31) violations, among them the shorts behind the LVS
# misses, and a pass over so few takes minutes where the first takes most
# of an hour, so the limit only stops a route that does not converge.
export DETAILED_ROUTE_END_ITERATION = 19
