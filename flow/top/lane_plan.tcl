# ---------------------------------------------------------------------------
# lane_plan.tcl : lane wires of the spine buses on their planned layers
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/spine_buses.tcl

# Layer of a leg from LANE_LAYERS, triples of bus, load pin pattern and
# layer, the first match counting
proc lane_layer {bus ends} {
  foreach {name pattern layer} $::env(LANE_LAYERS) {
    if {$name ne $bus} continue
    if {$pattern eq "*"} { return $layer }
    foreach term $ends {
      if {[string match $pattern [end_name $term]]} { return $layer }
    }
  }
  return ""
}

# Grid positions of every pin as the router sees them, by net and pin
proc pin_positions {file} {
  grt::write_pin_locations $file
  set positions {}
  set channel [open $file]
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      set net ""
    } elseif {$net eq ""} {
      set net [lindex [split $line " "] 0]
    } else {
      lassign [split $line " "] pin x y
      dict set positions $net $pin [list $x $y]
    }
  }
  close $channel
  return $positions
}

proc via_stack {x y from to} {
  set lines {}
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  for {set level $low} {$level < $high} {incr level} {
    lappend lines "$x $y M$level $x $y M[expr {$level + 1}]"
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Track use by gcell
# ---------------------------------------------------------------------------

# Wires that cross each gcell on a trunk layer, in ::lane_use(layer,row,col).
# Positions count in gcells of the router's grid, whose last row and column
# take the die's remainder.
proc gcell_of {value axis} {
  return [expr {min($value / $::lane_gcell, $::lane_count($axis) - 1)}]
}

proc use_add {layer row from to} {
  for {set col $from} {$col <= $to} {incr col} {
    incr ::lane_use($layer,$row,$col)
  }
}

# Wires that a gcell may carry: the router's capacity of it, less the share
# that the router keeps free for other nets (LANE_PLAN_FILL)
proc gcell_limit {layer row col} {
  if {![info exists ::lane_limit($layer,$row,$col)]} {
    set capacity [$::lane_grid getCapacity $::lane_layer($layer) $col $row]
    set ::lane_limit($layer,$row,$col) [expr {int($capacity * $::env(LANE_PLAN_FILL))}]
  }
  return $::lane_limit($layer,$row,$col)
}

# Most wires over the limit in the gcells of a row that a trunk would cross,
# with the trunk counted
proc row_excess {layer row from to} {
  set most -1000
  for {set col $from} {$col <= $to} {incr col} {
    set use [expr {[info exists ::lane_use($layer,$row,$col)] ? $::lane_use($layer,$row,$col) : 0}]
    set excess [expr {$use + 1 - [gcell_limit $layer $row $col]}]
    if {$excess > $most} { set most $excess }
  }
  return $most
}

# Horizontal wires of the router's own route of every net but the planned
# ones, read from a file of route segments
proc seed_use {file planned layers} {
  array unset ::lane_use
  set channel [open $file]
  set net ""
  set skip 0
  while {[gets $channel line] >= 0} {
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} { set net ""; continue }
    if {$net eq ""} {
      set net $line
      set skip [dict exists $planned $net]
      continue
    }
    if {$skip} continue
    lassign $line x1 y1 l1 x2 y2 l2
    if {$l1 ne $l2 || $y1 != $y2 || $x1 == $x2 || $l1 ni $layers} continue
    use_add $l1 [gcell_of $y1 y] [gcell_of [expr {min($x1, $x2)}] x] [gcell_of [expr {max($x1, $x2)}] x]
  }
  close $channel
}

# ---------------------------------------------------------------------------
# Segments of one net
# ---------------------------------------------------------------------------

# Pin positions of a net and the rows of its loads, or nothing for a net at
# a port or a slice pin, which is left to the router
proc net_pins {net positions} {
  if {[llength [$net getBTerms]] || ![dict exists $positions [$net getName]]} { return {} }
  set grid [dict get $positions [$net getName]]
  set pins {}
  set rows {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return {} }
    set name [end_name $iterm]
    if {![dict exists $grid $name]} { return {} }
    lassign [dict get $grid $name] x y
    dict set pins "$x $y" 1
    if {[$iterm isInputSignal]} { lappend rows $y }
  }
  if {![llength $rows]} { return {} }
  return [list $pins $rows]
}

# A horizontal trunk on the net's layer, and each pin joined to it by a via
# stack, or by a jog on M5 from another row. The trunk takes the row nearest
# to the middle load row that has a free track in every gcell it crosses,
# up to LANE_PLAN_ROWS rows away. With none free, the net keeps the
# router's own route, whose wires the track count then leaves out. T26
# laid 5,811 trunks in the least used row instead, over the tracks.
proc net_segments {layer pins rows} {
  set middle [lindex [lsort -integer $rows] [expr {[llength $rows] / 2}]]
  set xs [lsort -integer [lmap {key flag} $pins {lindex $key 0}]]
  set from [gcell_of [lindex $xs 0] x]
  set to   [gcell_of [lindex $xs end] x]

  set trunk ""
  for {set step 0} {$step <= 2 * $::env(LANE_PLAN_ROWS)} {incr step} {
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    set y [expr {$middle + $offset * $::lane_gcell}]
    if {$y < 0 || $y >= $::lane_count(y) * $::lane_gcell} continue
    if {[row_excess $layer [gcell_of $y y] $from $to] <= 0} {
      set trunk $y
      break
    }
  }
  if {$trunk eq ""} {
    incr ::lane_full
    return {}
  }
  use_add $layer [gcell_of $trunk y] $from $to

  set level [string range $layer 1 end]
  set lines [list "[lindex $xs 0] $trunk $layer [lindex $xs end] $trunk $layer"]
  foreach key [dict keys $pins] {
    lassign $key x y
    if {$y == $trunk} {
      lappend lines {*}[via_stack $x $y 1 $level]
    } else {
      lappend lines {*}[via_stack $x $y 1 5]
      lappend lines "$x $y M5 $x $trunk M5"
      lappend lines {*}[via_stack $x $trunk 5 $level]
    }
  }
  return $lines
}

# Writes the segments of every net into file, the router's own for all but
# the planned lane nets, and returns the names of the nets planned. Read on
# its own, a file of the planned nets alone left every other net without a
# route in the session, so that its wires counted for nothing in timing.
# Longer nets are planned first, since they have the fewest free rows.
proc plan_lanes {file} {
  set block [ord::get_db_block]
  set positions [pin_positions $file.pins]
  set span [expr {round($::env(LANE_PLAN_SPAN) * [$block getDbUnitsPerMicron])}]
  set ::lane_grid [$block getGCellGrid]
  set grid_x [$::lane_grid getGridX]
  set ::lane_gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set ::lane_count(x) [llength $grid_x]
  set ::lane_count(y) [llength [$::lane_grid getGridY]]
  set ::lane_full 0
  array unset ::lane_limit

  set candidates {}
  set planned {}
  set layers {}
  foreach entry [spine_legs] {
    lassign $entry bus root nets ends
    set layer [lane_layer $bus $ends]
    if {$layer eq ""} continue
    if {$layer ni $layers} { lappend layers $layer }
    foreach net $nets {
      set xs [lmap iterm [$net getITerms] {lindex [term_xy $iterm] 0}]
      set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      if {$reach < $span || [dict exists $planned [$net getName]]} continue
      set ends [net_pins $net $positions]
      if {![llength $ends]} continue
      lappend candidates [list $net $layer $reach {*}$ends]
      dict set planned [$net getName] 1
    }
  }
  foreach layer $layers { set ::lane_layer($layer) [[ord::get_db_tech] findLayer $layer] }

  write_global_route_segments $file.router
  seed_use $file.router $planned $layers

  set plan {}
  set wire {}
  foreach entry [lsort -integer -decreasing -index 2 $candidates] {
    lassign $entry net layer reach pins rows
    set segments [net_segments $layer $pins $rows]
    if {![llength $segments]} continue
    dict set plan [$net getName] $segments
    dict incr wire $layer $reach
  }

  set router [open $file.router]
  set channel [open $file w]
  set skip 0
  while {[gets $router line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")" && [dict exists $plan $line]} {
      puts $channel $line
      puts $channel "("
      puts $channel [join [dict get $plan $line] "\n"]
      puts $channel ")"
      set skip 1
      continue
    }
    if {!$skip} { puts $channel $line }
    if {$line eq ")"} { set skip 0 }
  }
  close $router
  close $channel
  file delete $file.router $file.pins

  dict for {layer length} $wire {
    utl::info FLW 975 [format "lane plan: %.0f um on %s" [expr {$length / double([$block getDbUnitsPerMicron])}] $layer]
  }
  utl::info FLW 976 "lane plan: [dict size $plan] nets"
  report_lane_use $layers
  return [dict keys $plan]
}

# Most wires in a gcell of each trunk layer, and the gcells over the
# router's whole capacity
proc report_lane_use {layers} {
  foreach layer $layers {
    set most 0
    set over 0
    foreach key [array names ::lane_use $layer,*] {
      lassign [split $key ,] name row col
      set count $::lane_use($key)
      if {$count > $most} { set most $count }
      if {$count > [$::lane_grid getCapacity $::lane_layer($layer) $col $row]} { incr over }
    }
    utl::info FLW 977 [format "lane plan: %s at most %d wires a gcell, %d gcells over capacity" $layer $most $over]
  }
  utl::info FLW 978 "lane plan: $::lane_full trunks found no row with a free track and keep the router's route"
}
