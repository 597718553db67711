# ---------------------------------------------------------------------------
# grt.tcl : global route timing and cell summary
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/report.tcl
report_stage grt
