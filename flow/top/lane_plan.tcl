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

# Segments of one net: a horizontal trunk on the net's layer in the gcell
# row of its loads, and each pin joined to it by a via stack, or by a jog
# on M5 from another row. Nets at a port or a slice pin are left to the
# router.
proc net_segments {net layer positions} {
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
  set trunk [lindex [lsort -integer $rows] [expr {[llength $rows] / 2}]]
  set xs [lsort -integer [lmap {key flag} $pins {lindex $key 0}]]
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
proc plan_lanes {file} {
  set block [ord::get_db_block]
  set positions [pin_positions $file.pins]
  set span [expr {round($::env(LANE_PLAN_SPAN) * [$block getDbUnitsPerMicron])}]
  set plan {}
  set wire {}
  foreach entry [spine_legs] {
    lassign $entry bus root nets ends
    set layer [lane_layer $bus $ends]
    if {$layer eq ""} continue
    foreach net $nets {
      set xs [lmap iterm [$net getITerms] {lindex [term_xy $iterm] 0}]
      set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      if {$reach < $span} continue
      set lines [net_segments $net $layer $positions]
      if {![llength $lines]} continue
      dict set plan [$net getName] $lines
      dict incr wire $layer $reach
    }
  }

  write_global_route_segments $file.router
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
  return [dict keys $plan]
}
