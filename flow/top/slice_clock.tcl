# ---------------------------------------------------------------------------
# slice_clock.tcl : slice clock pins hung on the register tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Internal clock delay of the slice, the mean of its slow and fast views,
# as the arrivals below are
proc internal_arrival {corner} {
  set channel [open $::env(SLICE_VIEWS)/clock_internal_$corner.txt]
  set value [string trim [read $channel]]
  close $channel
  return $value
}
set internal [expr {([internal_arrival slow] + [internal_arrival fast]) / 2.0}]
utl::info FLW 960 [format "slice internal clock delay %.1f ps" $internal]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the late and early arrival, which with both corners loaded are the
# slow and the fast one
proc mean_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set sum [expr {$sum + [mean_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each slice's registers then meet the top's registers
set registers [register_arrival]
set target [expr {$registers - $internal}]
utl::info FLW 961 [format "register clock arrival %.1f ps, slice pin target %.1f ps" $registers $target]

# ===========================================================================
# Taps
# ===========================================================================

# Nets of clk reached through buffers and inverters only, none behind a gate
set taps {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend taps $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ni $taps && $output ni $pending} {
      lappend pending $output
    }
  }
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [mean_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# ===========================================================================
# One driver for each slice pin
# ===========================================================================

# A BUFx12f two rows below the pin drives it alone. Its input goes to a
# tap whose arrival, plus about 60 ps for the buffer and its wire, lies
# below the target, the nearest first, with 1 ps counted for each 2 um from
# the tap's driver. The best six by that estimate are tried and timed, and
# the gap left below the target is then filled with delay buffers. Taps
# alone left the pins of neighbouring slices up to 80 ps apart on the SLVT
# trunk (T16), and taps chosen with 40 ps for the buffer up to 56 ps (T17).
set slice_net [$block findNet slice_clock]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row yMax] - [$row yMin]}]

set slices {}
foreach iterm [$slice_net getITerms] {
  set slice [$iterm getInst]
  set name [$slice getName]
  lassign [$iterm getAvgXY] found x y
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  $buffer setLocation $x [expr {[[$slice getBBox] yMin] - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net

  set candidates {}
  foreach tap $taps {
    set arrival [driver_arrival $tap]
    if {$arrival < $target - 250 || $arrival > $target - 60} continue
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found tx ty
    set distance [dbu_to_um [expr {abs($tx - $x) + abs($ty - $y)}]]
    lappend candidates [list [expr {$target - 60 - $arrival + $distance / 2.0}] $tap]
  }
  if {![llength $candidates]} { error "slice_clock: no tap for $name" }
  set candidates [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 5] {lindex $candidate 1}]
  lappend slices [list $name [$buffer findITerm A] $candidates]
}

# Trials
# The slices' buffers hang on different nets of the tree, so each round
# connects the next candidate of every slice at once and times them
# together. One estimate of the whole top takes about 40 s, and one for
# each candidate of each slice took half an hour.
set best {}
for {set round 0} {$round < 6} {incr round} {
  set trial {}
  foreach entry $slices {
    lassign $entry name input candidates
    set tap [lindex $candidates $round]
    if {$tap eq ""} continue
    $input connect $tap
    lappend trial $name $tap
  }
  if {![llength $trial]} break
  estimate_parasitics -placement
  foreach {name tap} $trial {
    set arrival [mean_arrival [get_pins $name/clk]]
    set error [expr {$arrival > $target + 5 ? 10 * ($arrival - $target) : $target - $arrival}]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $error $tap $arrival]
    }
  }
  foreach entry $slices {
    set input [lindex $entry 1]
    if {[$input getNet] ne "NULL"} { $input disconnect }
  }
}

foreach entry $slices {
  lassign $entry name input
  lassign [dict get $best $name] error tap arrival
  $input connect $tap
  utl::info FLW 962 [format "%s on %s, pin arrival %.1f ps" $name [$tap getName] $arrival]
}
odb::dbNet_destroy $slice_net
estimate_parasitics -placement

# Delay buffers ahead of each slice's pin buffer
# A BUFx4 adds about 26 ps at the slow corner and 14 ps at the fast one, 20
# ps to the mean of the two. A second round tops up what the first left.
set delay_cell BUFx4_ASAP7_75t_L
set step 20.0
for {set round 0} {$round < 2} {incr round} {
  foreach entry $slices {
    lassign $entry name input
    set arrival [mean_arrival [get_pins $name/clk]]
    set count [expr {max(0, round(($target - $arrival) / $step))}]
    set buffer [$input getInst]
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name clkdelay_slice -net_name clknet_slice_delay
    }
  }
  estimate_parasitics -placement
}
foreach entry $slices {
  set name [lindex $entry 0]
  utl::info FLW 963 [format "%s pin arrival %.1f ps against %.1f ps" $name [mean_arrival [get_pins $name/clk]] $target]
}
