# ---------------------------------------------------------------------------
# cts_post.tcl : early macro clocks, port budgets on the tree, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

source [file join [file dirname [info script]] macro_clock.tcl]

# ===========================================================================
# Port budgets on the tree, then repair
# ===========================================================================

# The budgets count from the registers' mean clock arrival, which exists only
# now, so the committed constraints are read again.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# The tree builder clones clock gates after placement's repair, and the
# clones' test enables hang unbuffered on scan_en (569 ps of slew in S7).
# Routed wires came out slower than the placement estimate: the enables of
# the input-queue gate clones, each one net across the slice, still reached
# 360 ps against the 320 ps limit in S9. Repair aims 20% inside the limits.
repair_design -slew_margin 20 -cap_margin 20

# Setup first, then hold. The hold repair may need more buffers than the
# default fifth of the design: every input has a zero minimum delay against
# the mean clock arrival, and the macro inputs need 55 ps at every corner.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement

# Load pins that the hold repair left
source [file join [file dirname [info script]] hold_loads.tcl]
hold_loads $::env(HOLD_LOAD_CELL) $::env(HOLD_LOAD_CELL_DELAY) $::env(HOLD_SLACK_MARGIN) 3 4
check_placement -verbose
