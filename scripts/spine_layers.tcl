# ---------------------------------------------------------------------------
# spine_layers.tcl : layer share and lane delay of each spine bus
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts "FAIL spine layers: $message"
  exit 1
}

set db_file $::env(SPINE_INPUT)
set report  $::env(SPINE_OUTPUT)
if {![file exists $db_file]} {
  fail "no database $db_file"
}

# ===========================================================================
# Design, constraints and routing
# ===========================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
read_sdc [file rootname $db_file].sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPINE_EDIT)] && $::env(SPINE_EDIT) ne ""} {
  source $::env(SPINE_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set mode ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set mode detailed
    break
  }
}
if {$mode eq "" && [grt::have_routes]} {
  set mode global
}
if {$mode eq ""} {
  fail "[file tail $db_file] has neither global routes nor wires"
}
utl::info FLW 980 "[file tail $db_file]: $mode routes"

# As in the flow's final report, the extracted parasitics reach timing
# only through a SPEF
if {$mode eq "global"} {
  estimate_parasitics -global_routing
} else {
  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  file delete $spef
}

# ===========================================================================
# Legs of the spine buses
# ===========================================================================

source $::env(TOP_FLOW)/spine_buses.tcl
set legs [spine_legs]
utl::info FLW 981 "[llength $legs] legs of spine buses"

set missing {}
foreach {bus text} $buses {
  set found 0
  foreach entry $legs {
    if {[lindex $entry 0] eq $bus} { incr found }
  }
  if {!$found} { lappend missing $bus }
}
if {[llength $missing]} {
  fail "no net of [join $missing {, }] in [file tail $db_file]"
}

# ===========================================================================
# Horizontal wire by layer
# ===========================================================================

set horizontal {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend horizontal [$layer getName]
  }
}

set wanted {}
foreach entry $legs {
  foreach net [lindex $entry 2] { dict set wanted [$net getName] 1 }
}

# Vertical cuts through the spine: the inner edges of the end bands, the
# quarter cuts and the cuts beside the middle fence
set core [$block getCoreArea]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set end_width [expr {round($::env(END_FENCE_WIDTH) * $dbu)}]
set fence_half [expr {round(($::env(MIDDLE_FENCE_WIDTH) / 2.0 + 5) * $dbu)}]
set cuts [list [expr {[$core xMin] + $end_width}] [expr {round(250 * $dbu)}] [expr {$middle - $fence_half}] \
               [expr {$middle + $fence_half}] [expr {[$core xMax] - round(250 * $dbu)}] [expr {[$core xMax] - $end_width}]]

# Each cut is moved onto the nearest M5 strap, where the grid's via stacks
# block M2 to M4, so that every wire across it needs a free track there
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set cuts [lmap cut $cuts {
  set nearest ""
  foreach strap $straps {
    if {$nearest eq "" || abs($strap - $cut) < abs($nearest - $cut)} { set nearest $strap }
  }
  expr {$nearest eq "" ? $cut : $nearest}
}]
set crossings {}

# A horizontal piece of wire: its length goes to the net's layer total, and
# it crosses every cut between its ends
proc piece {name layer x1 x2 y} {
  global wanted lengths crossings cuts spine_top
  if {[dict exists $wanted $name]} {
    dict incr lengths "$name $layer" [expr {abs($x2 - $x1)}]
  }
  if {$y >= $spine_top} return
  foreach cut $cuts {
    if {min($x1, $x2) < $cut && max($x1, $x2) > $cut} { dict incr crossings "$cut $layer" }
  }
}

set lengths {}
if {$mode eq "global"} {
  # Segments run from gcell to gcell, each on one layer
  set segments [file rootname $report].segments
  write_global_route_segments $segments
  set channel [open $segments]
  set name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
      set name $line
      continue
    }
    lassign $line x1 y1 layer1 x2 y2 layer2
    if {$layer1 eq $layer2 && $y1 == $y2 && $x1 != $x2} {
      piece $name $layer1 $x1 $x2 $y1
    }
  }
  close $channel
  file delete $segments
} else {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia] || [$shape getDX] <= [$shape getDY]} continue
        set half [expr {[$shape getDY] / 2}]
        piece [$net getName] [[$shape getTechLayer] getName] [expr {[$shape xMin] + $half}] \
          [expr {[$shape xMax] - $half}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
}

# Tracks of each layer across the spine at each cut, and those that the
# power grid leaves free there
proc grid_shapes {layer cuts reach} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set boxes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                                  [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $boxes {
          lassign $shape x_low y_low x_high y_high
          foreach cut $cuts {
            if {$x_high >= $cut - $reach && $x_low <= $cut + $reach} { dict lappend shapes $cut [list $y_low $y_high] }
          }
        }
      }
    }
  }
  return $shapes
}

set tracks {}
foreach layer_name $horizontal {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set shapes [grid_shapes $layer $cuts [expr {round(0.5 * $dbu)}]]
  foreach cut $cuts {
    set near [lsort -integer -index 0 [expr {[dict exists $shapes $cut] ? [dict get $shapes $cut] : {}}]]
    set all 0
    set free 0
    set index 0
    set reach_high -1
    foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
      if {$y < [$core yMin] || $y >= $spine_top} continue
      incr all
      while {$index < [llength $near] && [lindex $near $index 0] < $y + $margin} {
        set reach_high [expr {max($reach_high, [lindex $near $index 1])}]
        incr index
      }
      if {$reach_high <= $y - $margin} { incr free }
    }
    dict set tracks "$cut $layer_name" [list $all $free]
  }
}

# ===========================================================================
# Timing of the longest leg of each bus
# ===========================================================================

# A port's time is read at the input of its port buffer
proc arrival {term} {
  if {[string match *dbBTerm* $term]} {
    set term [lindex [[$term getNet] getITerms] 0]
  }
  set pin [sta::find_pin [end_name $term]]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]

set file [open $report w]
puts $file "spine buses of [file tail $db_file] ($mode routes), setup at the slow corner"
puts $file [format "setup WNS %.1f ps, TNS %.1f ns" $wns [expr {$tns / 1000.0}]]
puts $file ""
set header [format "%-20s %6s %9s" bus legs "wire um"]
foreach layer $horizontal { append header [format " %6s" $layer] }
append header [format "  %9s %9s %8s  %s" "leg um" "delay ps" "ps/um" "longest leg"]
puts $file $header
foreach {bus text} $buses {
  set total 0
  set by_layer {}
  set longest ""
  set span 0
  set count 0
  foreach entry $legs {
    lassign $entry leg_bus root nets ends
    if {$leg_bus ne $bus} continue
    incr count
    foreach net $nets {
      foreach layer $horizontal {
        if {[dict exists $lengths "[$net getName] $layer"]} {
          set length [dict get $lengths "[$net getName] $layer"]
          dict incr by_layer $layer $length
          incr total $length
        }
      }
    }
    set root_x [lindex [term_xy $root] 0]
    foreach term $ends {
      set reach [expr {abs([lindex [term_xy $term] 0] - $root_x)}]
      if {$reach > $span} {
        set span $reach
        set longest [list $root $term]
      }
    }
  }
  set line [format "%-20s %6d %9.0f" $bus $count [expr {$total / double($dbu)}]]
  foreach layer $horizontal {
    set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0}]
    set share [expr {$total ? 100.0 * $length / $total : 0.0}]
    append line [format " %5.1f%%" $share]
  }
  lassign $longest root term
  set delay [expr {[arrival $term] - [arrival $root]}]
  set span_um [expr {$span / double($dbu)}]
  append line [format "  %9.1f %9.1f %8.3f  %s -> %s" $span_um $delay [expr {$delay / $span_um}] \
    [string map {\\ ""} [end_name $root]] [string map {\\ ""} [end_name $term]]]
  puts $file $line
}

# Wires across each cut and their share of the tracks that the grid leaves
puts $file ""
puts $file "horizontal wires across the spine at each cut, and their share of the free tracks"
set header [format "%-10s" "cut um"]
foreach layer $horizontal { append header [format " %18s" $layer] }
puts $file $header
foreach cut $cuts {
  set line [format "%-10.1f" [expr {$cut / double($dbu)}]]
  foreach layer $horizontal {
    set wires [expr {[dict exists $crossings "$cut $layer"] ? [dict get $crossings "$cut $layer"] : 0}]
    lassign [dict get $tracks "$cut $layer"] all free
    append line [format " %5d / %5d %4.0f%%" $wires $free [expr {$free ? 100.0 * $wires / $free : 0.0}]]
  }
  puts $file $line
}

# Global-route overflow by place, from the router's congestion report
set congestion [expr {[info exists ::env(SPINE_MARKERS)] ? $::env(SPINE_MARKERS) : ""}]
if {$congestion ne "" && [file exists $congestion]} {
  set west_edge [expr {([$core xMin] + $end_width) / double($dbu)}]
  set east_edge [expr {([$core xMax] - $end_width) / double($dbu)}]
  set places {}
  set channel [open $congestion]
  set overflow 0
  while {[gets $channel line] >= 0} {
    regexp {overflow:([0-9]+)} $line -> overflow
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$y >= $spine_top / double($dbu)} {
      set place "slice row and end strips"
    } elseif {abs($x - $west_edge) <= 15 || abs($x - $east_edge) <= 15} {
      set place "inner edges of the end bands"
    } elseif {$x < $west_edge || $x > $east_edge} {
      set place "end bands"
    } else {
      set place "lanes and tap bands"
    }
    dict incr places $place $overflow
  }
  close $channel
  puts $file ""
  puts $file "global-route overflow by place (track units)"
  dict for {place units} $places {
    puts $file [format "%-30s %7d" $place $units]
  }
}
close $file
puts [exec cat $report]
