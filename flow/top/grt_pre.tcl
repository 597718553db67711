# ---------------------------------------------------------------------------
# grt_pre.tcl : slice drops, scan hops and router settings
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Drops to the slices
# ---------------------------------------------------------------------------

# resize.tcl strings nets longer than the repeater spacing and gives each
# slice pin on them but the last at each end a drop buffer. The last pins
# and the slice pins of shorter nets hung on their driver over up to
# 200 um of lane and a climb of up to 150 um to the slice row. The transmit
# valid of u_slice6, 183 um along and 67 um up from an INVx3, reached its
# pin at 804 ps of slew, the worst path of the global route (T13c). Each
# slice pin farther than SLICE_DROP_LENGTH from a driver that is not a
# drop buffer gets one below it, at the driver's height.
set reach [expr {round($::env(SLICE_DROP_LENGTH) * $dbu)}]
set drops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
        || [regexp {_drop[0-9]*$} [[$driver getInst] getName]]} continue
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    if {abs($pin_x - $driver_x) + [$pin_box yMin] - $driver_y < $reach} continue
    insert_buffer -buffer_cell $::env(DROP_CELL) -load_pins [sta::find_pin [$iterm getName]] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
      -buffer_name slice_drop -net_name slice_drop_net
    incr drops
  }
}
utl::info FLW 972 "$drops slice pins given a drop buffer"

# ---------------------------------------------------------------------------
# Scan hops
# ---------------------------------------------------------------------------

# Regrouping the scan chains by clock gate before the tree left the hops
# from one branch's region to the next unbuffered, some of them hundreds of
# microns long. They are buffered for slew and load here, on the placement
# estimate, because the global route skips the stock repair.
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ---------------------------------------------------------------------------
# Lane capacities
# ---------------------------------------------------------------------------

# The router fills the lowest horizontal layer that has room, and in the
# lanes between the dense blocks that is M2 (46 ohm/um). LANE_ADJUSTMENTS
# takes the given share of a layer's tracks out of the lanes (pairs of
# layer and share), so that long wires go up. The blocks keep their
# tracks: the end bands, the middle fence, the receive queue and the tap
# bands above the lanes. A lane starts LANE_EDGE_MARGIN from the block on
# either side, so that the wires leaving a block can spread over the rows
# on M2 before they climb. The fences are gone by now, so the tap bands are
# found below the top of the spine's rows, which end under the slice row.
set core  [$block getCoreArea]
if {[llength $::env(LANE_ADJUSTMENTS)]} {
  set rows_top [$core yMin]
  foreach row [$block getRows] {
    if {[regexp {_(west|east)$} [$row getName]]} continue
    set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
  }
  set lane_low [expr {[$core yMin] / double($dbu)}]
  set lane_top [expr {$rows_top / double($dbu) - $::env(TAP_BAND_HEIGHT)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set queue  [expr {$middle + $::env(RECEIVE_QUEUE_OFFSET)}]
  set edges [list [expr {[$core xMin] / double($dbu) + $::env(END_FENCE_WIDTH)}] \
                  [expr {$middle - $::env(MIDDLE_FENCE_WIDTH) / 2.0}] \
                  [expr {$middle + $::env(MIDDLE_FENCE_WIDTH) / 2.0}] [expr {$queue - 30}] \
                  [expr {$queue + 30}] [expr {[$core xMax] / double($dbu) - $::env(END_FENCE_WIDTH)}]]
  foreach {west east} $edges {
    set box [list [expr {$west + $::env(LANE_EDGE_MARGIN)}] $lane_low \
                  [expr {$east - $::env(LANE_EDGE_MARGIN)}] $lane_top]
    foreach {layer share} $::env(LANE_ADJUSTMENTS) {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $share
    }
    utl::info FLW 973 "lane $box: $::env(LANE_ADJUSTMENTS)"
  }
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
