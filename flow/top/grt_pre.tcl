# ---------------------------------------------------------------------------
# grt_pre.tcl : scan hops buffered, overflow kept in global route
# ---------------------------------------------------------------------------

# Regrouping the scan chains by clock gate before the tree left the hops
# from one branch's region to the next unbuffered, some of them hundreds of
# microns long. They are buffered for slew and load here, on the placement
# estimate, because the global route skips the stock repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement

# Overflow kept
# The stock script closes its incremental route after power recovery without
# -allow_congestion, and so stops on the overflow (GRT-0116) that the first
# route kept on purpose. That call gets the flag here.
rename global_route stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  stock_global_route {*}$args
}
