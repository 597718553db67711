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

# Detailed routing stops after its first pass (pass 0) and reports the
# violations left. The slice's first pass alone took 42 minutes on ten
# threads, and the top's global route keeps its overflow (1.31 M track
# units in T4), so each further pass would take hours.
export DETAILED_ROUTE_END_ITERATION = 0
