# ---------------------------------------------------------------------------
# grt.tcl : lane plan, global route timing and cell summary
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Lane wires on their planned layers
# ---------------------------------------------------------------------------

# The router lays each lane wire on a layer with room, whatever its bus.
# The lane wires of the buses in LANE_LAYERS are routed again here by
# plan, in place of the router's own route, and saved with the rest as
# guides. Their use of the planned layers is not in the overflow that the
# router reported above, so the lane cuts of make spine-layers measure it.
if {[llength $::env(LANE_LAYERS)]} {
  source $::env(TOP_FLOW)/lane_plan.tcl
  set plan $::env(RESULTS_DIR)/lane_plan.segments
  global_route -start_incremental
  plan_lanes $plan
  read_global_route_segments $plan
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

source $::env(TOP_FLOW)/report.tcl
report_stage grt
