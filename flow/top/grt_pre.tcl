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

# ---------------------------------------------------------------------------
# M2 kept for local wiring in the lanes
# ---------------------------------------------------------------------------

# The router laid the spine's 200 um repeater hops along M2, which has
# 46 ohm/um against the 12 to 20 of M4 and M6 that the placement estimate
# assumes, and setup read 668 ps worse at global route than after the tree
# (T7). Between the dense blocks the lanes hold little more than the
# repeaters, so M2 there loses the share LANE_M2_ADJUSTMENT of its tracks
# and long wires go up to M4 and M6. The blocks keep their M2: the end
# bands, the middle fence, the receive queue and the tap bands above the
# lanes.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set lane_top [expr {[$core yMin] / double($dbu) + $::env(SPINE_HEIGHT) - $::env(MACRO_ROWS_HALO_Y) - $::env(TAP_BAND_HEIGHT)}]
set middle   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set queue    [expr {$middle + $::env(RECEIVE_QUEUE_OFFSET)}]
set edges [list [expr {[$core xMin] / double($dbu) + $::env(END_FENCE_WIDTH)}] \
                [expr {$middle - $::env(MIDDLE_FENCE_WIDTH) / 2.0}] \
                [expr {$middle + $::env(MIDDLE_FENCE_WIDTH) / 2.0}] [expr {$queue - 30}] \
                [expr {$queue + 30}] [expr {[$core xMax] / double($dbu) - $::env(END_FENCE_WIDTH)}]]
foreach {west east} $edges {
  if {$::env(LANE_M2_ADJUSTMENT) <= 0} break
  set_global_routing_region_adjustment [list $west [expr {[$core yMin] / double($dbu)}] $east $lane_top] \
    -layer M2 -adjustment $::env(LANE_M2_ADJUSTMENT)
}

# ---------------------------------------------------------------------------
# Clock nets without spacing rules
# ---------------------------------------------------------------------------

# The tree builder gives the root net of every clock tree a non-default
# spacing rule, 760 nets once the gates are cloned. While overflow is left,
# the router drops that rule from one or two nets and repeats its rounds,
# and one route of the tree database of T8 did so for over an hour without
# ending. The rules are dropped here instead. The trunk's buffers stand
# 90 um apart or less and the gated roots span 20 um or less, so the rule
# gains them little.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 971 "spacing rules dropped from $cleared clock nets"

# ---------------------------------------------------------------------------
# Overflow kept
# ---------------------------------------------------------------------------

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
