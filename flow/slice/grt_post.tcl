# ---------------------------------------------------------------------------
# grt_post.tcl : slew and setup repair on global-route parasitics
# ---------------------------------------------------------------------------

# Setup met after the tree against placement parasitics, but the routed S9
# missed it by 98 ps, and 116 pins broke the slew limit where placement
# parasitics showed none. Most of the gap lay on long and high-fanout nets,
# whose routed trees came out far slower than their estimate (95 ps of wire
# delay on one branch of a 93-load pointer net, against 34 ps estimated).
# Slew and setup are therefore repaired again here on the global routes.
# Hold is left alone, because its repair rerouted each buffer and ran far
# too slowly.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# S10 still left five pins over the slew limit after extraction, at an
# output buffer and a wire buffer, so slew is repaired 30% inside it.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_limits.rpt
