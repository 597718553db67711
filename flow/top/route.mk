# ---------------------------------------------------------------------------
# route.mk : global and detailed routing settings of qpc_top
# ---------------------------------------------------------------------------

# The eight slices bring 14,100 pins down to the upper edge of the spine,
# and the return and fill buses of four slices meet at the middle. The
# horizontal demand takes nearly all of the spine's horizontal capacity,
# since the slices' obstructions leave none above the spine, so the
# overflow stays. Rounds to remove it took over eight minutes each and
# started again once the clock rules were dropped, so global routing keeps
# its first result and reports its overflow. Timing was repaired after the
# tree.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 0 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and the repair's own incremental route drops
# the congested routes before the parasitics are estimated (EST-0005).
export SKIP_ANTENNA_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt.tcl

# Detailed routing stops after its first pass and reports the violations
# left. The slice's first pass alone took 55 minutes, and the top's global
# route keeps its overflow.
export DETAILED_ROUTE_END_ITERATION = 1
