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

# Each macro pair (bank 0 and bank 1 of one word) is hung on the tap whose
# arrival at its clock pins comes nearest the target, directly or through a
# buffer of its own below the pins. Both clock pins of a macro share it.
set macro_net [$block findNet macro_clock]
set groups {}
foreach iterm [$macro_net getITerms] {
  set name [[$iterm getInst] getName]
  if {![regexp {_(data[0-3]|tag)([./]|$)} $name -> word]} { error "macro_clock: macro $name has no word" }
  dict lappend groups $word $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

dict for {word iterms} $groups {
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  set net [odb::dbNet_create $block macro_clock_$word]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$word]
  $buffer setLocation $x [expr {$y - 4 * $row_height}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  set input [$buffer findITerm A]

  # Candidates: taps whose arrival plus the buffer and its wire (about
  # 40 ps with 25 fF on each clock pin) comes nearest the target, with 1 ps
  # counted for each 2 um to the pins. A tap loaded with the pins directly
  # came out more than 100 ps late on every try, so the buffer stays.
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
  if {![llength $candidates]} { error "macro_clock: no tap for the $word macros" }

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate score tap
    $input connect $tap
    estimate_parasitics -placement
    set arrival 0.0
    foreach pin $pins { set arrival [expr {$arrival + [pin_arrival $pin] / [llength $pins]}] }
    set error [expr {abs($arrival - $target)}]
    puts [format "macro_clock: %-5s tried %s, tap %.1f ps, pins %.1f ps" $word [$tap getName] [tap_arrival $tap] $arrival]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $tap $arrival] }
    $input disconnect
  }

  lassign $best error tap arrival
  $input connect $tap
  puts [format "macro_clock: %-5s macros on %s, arrival %.1f ps" $word [$tap getName] $arrival]
}
odb::dbNet_destroy $macro_net
estimate_parasitics -placement
puts [format "macro_clock: register clock arrival %.1f ps after the macro taps" [register_mean_arrival]]

