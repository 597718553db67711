# ---------------------------------------------------------------------------
# macro_clock.tcl : register-file clocks hung early on the register tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set early [expr {$::env(MACRO_CLOCK_EARLY)}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Register arrival
# ===========================================================================

# Mean of the early and late rise arrival over the flops' clock pins
proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set register_arrival [register_mean_arrival]
set target [expr {$register_arrival - $early}]
puts [format "macro_clock: register clock arrival %.1f ps, macro target %.1f ps" $register_arrival $target]

# ===========================================================================
# Taps of the free tree
# ===========================================================================

# Nets reached from the clock port through tree buffers and inverters only,
# so that no tap lies behind a clock gate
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

# Arrival at a tap, at its driver's output
proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# ===========================================================================
# Macro clock drivers
# ===========================================================================

# Each clock pin gets a buffer of its own right below the macro row, where
# the channel's first legal rows begin. The pins sit at the top of the
# macro, 34 um above that row, and one buffer for the four pins of a pair
# left 124 ps of wire delay and 285 ps of slew at global route. Both pins
# of a macro share the tap whose arrival at the pins comes nearest the
# target.
set macro_net [$block findNet macro_clock]
set macros {}
foreach iterm [$macro_net getITerms] {
  dict lappend macros [[$iterm getInst] getName] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

dict for {name iterms} $macros {
  set macro [$block findInst $name]
  set macro_bottom [[$macro getBBox] yMin]
  set short [string map {. _ / _} $name]
  set pins {}
  set inputs {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set pin_name [[$iterm getMTerm] getName]
    set net [odb::dbNet_create $block macro_clock_${short}_$pin_name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_${short}_$pin_name]
    $buffer setLocation $px [expr {$macro_bottom - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lappend inputs [$buffer findITerm A]
    lappend pins [get_pins $name/$pin_name]
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y

  # Candidates: taps whose arrival plus the buffer and its wire (about
  # 40 ps) comes nearest the target, with 1 ps counted for each 2 um to the
  # pins
  set candidates {}
  foreach tap $taps {
    set arrival [tap_arrival $tap]
    if {$arrival < $target - 120 || $arrival > $target - 10} continue
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found tx ty
    set distance [dbu_to_um [expr {abs($tx - $x) + abs($ty - $y)}]]
    lappend candidates [list [expr {abs($arrival + 40 - $target) + $distance / 2.0}] $tap]
  }
  if {![llength $candidates]} { error "macro_clock: no tap for $name" }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate score tap
    foreach input $inputs { $input connect $tap }
    estimate_parasitics -placement
    set arrival 0.0
    foreach pin $pins { set arrival [expr {$arrival + [pin_arrival $pin] / [llength $pins]}] }
    set error [expr {abs($arrival - $target)}]
    puts [format "macro_clock: %-24s tried %s, tap %.1f ps, pins %.1f ps" $name [$tap getName] [tap_arrival $tap] $arrival]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $tap $arrival] }
    foreach input $inputs { $input disconnect }
  }

  lassign $best error tap arrival
  foreach input $inputs { $input connect $tap }
  puts [format "macro_clock: %-24s on %s, arrival %.1f ps" $name [$tap getName] $arrival]
}
odb::dbNet_destroy $macro_net
estimate_parasitics -placement
puts [format "macro_clock: register clock arrival %.1f ps after the macro taps" [register_mean_arrival]]

