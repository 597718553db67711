# ---------------------------------------------------------------------------
# wide_channel.tcl : u_slice7 moved 2 um east
# ---------------------------------------------------------------------------

# Applied by check_levels.tcl through CHECK_EDIT to top_placed: the channel
# check must fail on the last channel, which becomes 13.88 um wide.
set slice [$block findInst u_slice7]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
