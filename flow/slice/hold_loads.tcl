# ---------------------------------------------------------------------------
# hold_loads.tcl : hold delay at single load pins
# ---------------------------------------------------------------------------

# repair_timing -hold delays a whole net, so it stops where the near load of
# an input misses hold and a far load of the same net has no setup to give
# (RSZ-0064 on the input-queue entries). Here each missing load pin gets its
# own delay buffer, when that pin's own setup slack covers the buffer's
# slow-corner delay with 10% to spare for the derates.
proc hold_loads {cell cell_delay margin setup_reserve rounds} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach pin [all_registers -data_pins] {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      if {$setup - 1.1 * $cell_delay < $setup_reserve} continue
      set net [get_nets -of_objects $pin]
      if {[llength $net] != 1} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      set name [format "hold_load_%d_%d" $round $inserted]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    puts [format "hold_loads: round %d, %d buffers" $round $inserted]
    incr total $inserted
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  puts "hold_loads: $total buffers in all"
}
