# ---------------------------------------------------------------------------
# slice_open.tcl : slice master with opened obstructions, in place
# ---------------------------------------------------------------------------

# The database took the slice master from the abstract as first written, and
# it cannot drop a master's obstructions, so the master is read again from
# the opened LEF. Swapping masters with timing loaded crashes the timer, so
# this runs in a session of its own on the clock tree's database.
source $::env(TOP_FLOW)/slice_access.tcl
read_db $::env(TOP_DB)
reload_master qpc_slice $::env(SLICE_LEF)
write_db $::env(TOP_DB)
