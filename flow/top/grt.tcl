# ---------------------------------------------------------------------------
# grt.tcl : global route summary and congestion picture
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/report.tcl
report_stage grt
