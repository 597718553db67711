# ---------------------------------------------------------------------------
# route.mk : global and detailed routing settings of qpc_top
# ---------------------------------------------------------------------------

# The eight slices bring 14,100 pins down to the upper edge of the spine,
# and the return and fill buses of four slices meet at the middle, so the
# upper spine overflows. Global routing stops after five rounds and keeps
# its overflow, so that the detailed router and the report show where it
# lies. Timing was repaired after the tree.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 5 -congestion_report_iter_step 5 \
                                 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt.tcl

# Detailed routing stops after a bounded number of rounds and reports the
# violations left.
export DETAILED_ROUTE_END_ITERATION = 10
