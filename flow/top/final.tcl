# ---------------------------------------------------------------------------
# final.tcl : final timing with the SPEF read per corner
# ---------------------------------------------------------------------------

# The stock report reads the SPEF once for all corners. It is read into
# each corner as well, as sign-off reads it, before the summaries.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

source $::env(TOP_FLOW)/report.tcl
report_tree final_tree
report_stage final
