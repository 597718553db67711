# ---------------------------------------------------------------------------
# route.mk : global and detailed routing settings of qpc_top
# ---------------------------------------------------------------------------

# The eight slices bring 14,100 pins down to the upper edge of the spine.
# With the buses' repeaters on lanes, the tap cells spread over their bands
# and the payload buffers in the end strips, the first route of the
# placement kept 176,081 track units of overflow, against 1.33 M before
# (T6), and rounds to remove it take about a minute each. Timing was
# repaired after the tree.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and the repair's own incremental route drops
# the congested routes before the parasitics are estimated (EST-0005).
export SKIP_ANTENNA_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt.tcl
