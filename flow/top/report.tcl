# ---------------------------------------------------------------------------
# report.tcl : stage summaries of the top
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Own cells of the top, without macros, taps and fill
proc own_cells {} {
  set counts {cells 0 buffers 0 hold 0 clock 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr counts cells
    set name [$inst getName]
    if {[regexp {^(BUF|HB)} [$master getName]]} { dict incr counts buffers }
    if {[string match hold* $name]} { dict incr counts hold }
    if {[regexp {^(clk|delaybuf)} $name]} { dict incr counts clock }
  }
  return $counts
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# Clock latency at the top's registers and at the slice clock pins, in ps
proc report_tree {name} {
  set file [open $::env(REPORTS_DIR)/$name.rpt w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set slews {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
      lappend slews [expr {[get_property $pin slew_max] }]
    }
    dict for {corner values} $times {
      lassign [stats $values] low high mean
      puts $file [format "%-5s %-5s registers %5d  latency min %6.1f  max %6.1f  mean %6.1f  spread %6.1f" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    puts $file [format "%-5s clock-pin slew max %6.1f ps" $clock [tcl::mathfunc::max {*}$slews]]
  }
  set slice_arrivals {}
  foreach pin [get_pins -quiet u_slice*/clk] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        puts $file [format "%-5s %-5s %-16s arrival %6.1f  slew %6.1f" $clock $corner \
          [get_full_name $pin] [expr {$time * 1e12}] [get_property $pin slew_max]]
        dict set slice_arrivals $corner [get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }

  # Neighbour skew, which the payload's slice-to-slice hold budget bounds
  dict for {corner arrivals} $slice_arrivals {
    set worst 0.0
    for {set index 0} {$index < 7} {incr index} {
      set pair [list u_slice$index/clk u_slice[expr {$index + 1}]/clk]
      if {![dict exists $arrivals [lindex $pair 0]] || ![dict exists $arrivals [lindex $pair 1]]} continue
      set west [dict get $arrivals [lindex $pair 0]]
      set east [dict get $arrivals [lindex $pair 1]]
      set worst [expr {max($worst, abs($east - $west))}]
    }
    puts $file [format "clk   %-5s neighbour slice pin skew max %6.1f ps" $corner $worst]
  }
  puts $file "own cells: [own_cells]"
  close $file
  puts [exec cat $::env(REPORTS_DIR)/$name.rpt]
}

# Slack at both corners, worst paths, skew and cells
proc report_stage {name} {
  set path $::env(REPORTS_DIR)/${name}_summary.rpt
  set file [open $path w]
  puts $file "stage $name"
  puts $file [format "setup slow  WNS %8.1f ps  TNS %10.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  puts $file [format "hold  fast  WNS %8.1f ps  TNS %10.1f ps" \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
  puts $file [format "hold  slow  WNS %8.1f ps" [sta::worst_slack -min -corner slow]]
  puts $file "own cells: [own_cells]"
  close $file
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 \
    -format full_clock_expanded > $::env(REPORTS_DIR)/${name}_hold.rpt
  report_clock_skew -setup -corner slow > $::env(REPORTS_DIR)/${name}_skew.rpt
  report_clock_skew -hold -corner fast >> $::env(REPORTS_DIR)/${name}_skew.rpt
  puts [exec cat $path]
}
