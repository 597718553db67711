# ---------------------------------------------------------------------------
# flat_timing.tcl : flat timing of qpc_top through its eight slices
# ---------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out_dir [setting FLAT_DIR build/flat]
set slices {0 1 2 3 4 5 6 7}
set period_ps(func) 840
set period_ps(shift) 10000
set setup_uncertainty 25
set hold_uncertainty 8

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name "" group
  return $group
}

# ===========================================================================
# Port tables
# ===========================================================================

# Rows of one run: slice, group, direction, bits, slack, bit, time, relative
proc read_run {file} {
  if {![file exists $file]} { error "flat_timing: no run result $file" }
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} { lappend rows [split $line "\t"] }
  close $channel
  return $rows
}

proc cell {value} {
  if {$value eq "-"} { return "-" }
  return [format %.0f $value]
}

proc later {value other} {
  if {$value eq "-"} { return $other }
  if {$other eq "-"} { return $value }
  return [expr {max($value, $other)}]
}

proc rst_table {channel header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  puts $channel [join [lmap value $header width $widths {format %-${width}s $value}] "  "]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap value $row width $widths {format %-${width}s $value}] "  "]]
  }
  puts $channel $rule
  puts $channel ""
}

proc merge_tables {} {
  global out_dir slices period_ps setup_uncertainty hold_uncertainty
  set csv [open $out_dir/ports.csv w]
  puts $csv "mode,slice,group,direction,bits,setup_slack_ps,setup_bit,hold_slack_ps,hold_bit,late_ps,early_ps,budget_max_ps,budget_min_ps"
  set rst [open $out_dir/ports.rst w]

  foreach mode {func shift} {
    array unset group
    set order {}
    foreach {check corner} {setup slow hold fast} {
      foreach row [read_run $out_dir/${mode}_$corner/ports.tsv] {
        lassign $row slice name direction bits slack bit time relative
        set key [list $name $slice]
        set group($key,direction) $direction
        set group($key,bits) $bits
        set group($key,$check) $slack
        set group($key,${check}_bit) $bit
        set group($key,$check,relative) $relative
        if {$name ni $order} { lappend order $name }
      }
    }

    # Budgets as the slice constraints would state them: an input delay is
    # the arrival after the slice clock, an output delay what the period
    # leaves after the required time.
    set order [lsort $order]
    foreach name $order {
      foreach slice $slices {
        set key [list $name $slice]
        foreach check {setup hold} {
          if {![info exists group($key,$check)]} { error "flat_timing: $name of u_slice$slice missing in the $mode $check run" }
        }
        set late $group($key,setup,relative)
        set early $group($key,hold,relative)
        if {$group($key,direction) eq "input"} {
          set group($key,budget_max) $late
          set group($key,budget_min) $early
        } else {
          set group($key,budget_max) [expr {$late eq "-" ? "-" : $period_ps($mode) - $setup_uncertainty - $late}]
          set group($key,budget_min) [expr {$early eq "-" ? "-" : $hold_uncertainty - $early}]
        }
        puts $csv [join [list $mode u_slice$slice $name $group($key,direction) $group($key,bits) \
          [cell $group($key,setup)] $group($key,setup_bit) [cell $group($key,hold)] $group($key,hold_bit) \
          [cell $late] [cell $early] [cell $group($key,budget_max)] [cell $group($key,budget_min)]] ,]
      }
    }

    # Slack by port group and slice
    set header [list "Port group" Dir]
    foreach slice $slices { lappend header "u_slice$slice" }
    set rows {}
    foreach name $order {
      set row [list "``$name``" [string range $group([list $name 0],direction) 0 2]]
      foreach slice $slices {
        set key [list $name $slice]
        lappend row "[cell $group($key,setup)] / [cell $group($key,hold)]"
      }
      lappend rows $row
    }
    puts $rst ".. Setup and hold slack in ps, mode $mode"
    puts $rst ""
    rst_table $rst $header $rows

    # Times at the pins by port group and slice, after the slice clock, with
    # the largest budget over the slices
    if {$mode eq "func"} {
      set header [list "Port group" Dir]
      foreach slice $slices { lappend header "u_slice$slice" }
      lappend header Budget
      set rows {}
      foreach name $order {
        set row [list "``$name``" [string range $group([list $name 0],direction) 0 2]]
        set budget -
        foreach slice $slices {
          set key [list $name $slice]
          lappend row [cell $group($key,setup,relative)]
          set budget [later $budget $group($key,budget_max)]
        }
        lappend row [cell $budget]
        lappend rows $row
      }
      puts $rst ".. Arrival or required time after the slice clock and budget in ps, mode func"
      puts $rst ""
      rst_table $rst $header $rows
      rst_table stdout $header [lmap row $rows {string map {`` ""} $row}]
    }
  }
  close $csv
  close $rst
  puts "flat_timing: wrote $out_dir/ports.csv and $out_dir/ports.rst"
}

# FLAT_STEP=table merges the four runs, in plain tclsh
if {[setting FLAT_STEP run] eq "table"} {
  merge_tables
  exit 0
}

# ===========================================================================
# Inputs
# ===========================================================================

# Run from the project root, one session for each mode and corner
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func shift}} { error "flat_timing: unknown mode $mode" }
if {$corner ni {slow fast}} { error "flat_timing: unknown corner $corner" }
set check [dict get {slow setup fast hold} $corner]
set min_max [dict get {setup max hold min} $check]
set ::env(SIGNOFF_MODE) $mode

set slice_dir [setting FLAT_SLICE_DIR build/slice/results/asap7/qpc_slice/base]
set top_dir [setting FLAT_TOP_DIR build/top/results/asap7/qpc_top/base]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_dir/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/6_final.v]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# A file named in the environment (%CORNER% becomes SS or FF), else
# sign-off's extraction at the corner's RC, else the flow's single one
proc parasitics {variable level dir corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set given [string map [list %CORNER% $tag] [setting $variable ""]]
  if {$given ne ""} {
    if {![file exists $given]} { error "flat_timing: no parasitics file $given" }
    return $given
  }
  set candidates [list build/signoff/$level/parasitics/$tag.spef $dir/6_final.spef]
  foreach file $candidates {
    if {[file exists $file]} { return $file }
  }
  error "flat_timing: no extracted parasitics of $level ([join $candidates {, }])"
}

foreach file [list $slice_netlist $top_netlist] {
  if {![file exists $file]} { error "flat_timing: no netlist $file" }
}
set slice_spef [parasitics FLAT_SLICE_SPEF qpc_slice $slice_dir $corner]
set top_spef [parasitics FLAT_TOP_SPEF qpc_top $top_dir $corner]

set run_dir $out_dir/${mode}_$corner
file mkdir $run_dir
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }
puts "flat_timing: $mode $check at $corner"
puts "  slice netlist $slice_netlist"
puts "  top netlist   $top_netlist"
puts "  slice SPEF    $slice_spef"
puts "  top SPEF      $top_spef"

# ===========================================================================
# Libraries and netlists
# ===========================================================================

set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $slice_netlist
read_verilog $top_netlist
link_design qpc_top

# Slice ports against the top's connections
set channel [open $top_netlist]
set text [read $channel]
close $channel
set mismatches 0
set missing_instances {}
foreach slice $slices {
  if {![regexp -indices "qpc_slice\\s+u_slice$slice\\s*\\(" $text start]} {
    lappend missing_instances u_slice$slice
    continue
  }
  set start [lindex $start 1]
  set connections [string range $text $start [string first ");" $text $start]]
  set named {}
  foreach {-> port} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(} $connections] { lappend named $port }
  foreach port [lsort -unique $named] {
    if {[llength [get_pins -quiet u_slice$slice/$port]] == 0 && [llength [get_pins -quiet u_slice$slice/$port\[*\]]] == 0} {
      puts "MISMATCH u_slice$slice: the top connects $port, which the slice does not have"
      incr mismatches
    }
  }
  set open {}
  foreach pin [get_pins u_slice$slice/*] {
    if {[$pin net] eq "NULL"} { lappend open [$pin port_name] }
  }
  foreach port [lsort -dictionary $open] {
    puts "MISMATCH u_slice$slice: slice port $port is left open by the top"
    incr mismatches
  }
}
unset text
if {[llength $missing_instances]} { error "flat_timing: the top netlist has no [join $missing_instances {, }]" }
puts "flat_timing: $mismatches port mismatches between the levels ([elapsed])"

# ===========================================================================
# Parasitics
# ===========================================================================

# Every file is read before any delay is computed. A net that crosses a slice
# edge is stitched from both files at the slice pin, and a reduction made
# before the second file is read would keep only one level.
read_spef $top_spef
foreach slice $slices {
  read_spef -path u_slice$slice $slice_spef
}

# Drivers whose net reaches no load (tree dummy loads, unused macro and port
# bits) have nothing to annotate and are not counted.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $report]} { error "flat_timing: no annotation report" }
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ![$pin is_driver]} continue
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} { set loaded 1 }
  }
  $pins finish
  if {$loaded} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  foreach name [lrange $unannotated 0 19] { puts "UNANNOTATED $name" }
  error "flat_timing: [llength $unannotated] loaded nets have no parasitics"
}
puts "flat_timing: every loaded net annotated ([elapsed])"

# ===========================================================================
# Constraints
# ===========================================================================

# The top constraints count port budgets from the mean arrival of the built
# tree, which here includes every slice register.
set ::clock_tree_built 1

# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1,
# which leaves most registers of the shift mode without a clock. The shift
# constant of scan_en is put on the SE pins of the scan flops instead, and
# scan_en itself starts no path, since it is constant in that mode.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
      sdc_set_case_analysis $value [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
      set_false_path -from $objects
    } else {
      sdc_set_case_analysis $value $objects
    }
  }
}
source constraints/qpc_top.sdc
if {$mode eq "shift"} {
  rename set_case_analysis ""
  rename sdc_set_case_analysis set_case_analysis
}
set_propagated_clock [all_clocks]

# The register files have a typical view only. The top constraints do not
# see them, so their 10% derate comes from the slice constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
puts "flat_timing: constraints read ([elapsed])"

# ===========================================================================
# Slack
# ===========================================================================

report_checks -path_delay $min_max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $run_dir/paths.rpt
report_clock_skew -digits 1 > $run_dir/skew.rpt

set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
set failing [sta::endpoint_violation_count $min_max]
puts [format "flat_timing: %s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints (%s)" \
  $mode $corner $check $worst $total $failing [elapsed]]

# ===========================================================================
# Slice clocks
# ===========================================================================

# Mean clk arrival at the registers of each slice, the reference of its
# port budgets
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} { error "flat_timing: clk reaches no register" }
foreach slice [concat $slices top] {
  set sum($slice) 0.0
  set count($slice) 0
}
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set owner top
  regexp {^u_slice([0-7])/} $name -> owner
  set sum($owner) [expr {$sum($owner) + [lindex [dict values $corners] 0]}]
  incr count($owner)
}
set summary [open $run_dir/summary.txt w]
puts $summary [format "%-10s %s" mode $mode]
puts $summary [format "%-10s %s" corner $corner]
puts $summary [format "%-10s %s" check $check]
puts $summary [format "%-10s %.1f" wns_ps $worst]
puts $summary [format "%-10s %.1f" tns_ps $total]
puts $summary [format "%-10s %d" failing $failing]
puts $summary [format "%-10s %d" mismatches $mismatches]
foreach slice [concat $slices top] {
  if {$count($slice) == 0} { error "flat_timing: no clk register in $slice" }
  set mean($slice) [sta::time_sta_ui [expr {$sum($slice) / $count($slice)}]]
  set label [expr {$slice eq "top" ? "top" : "u_slice$slice"}]
  puts [format "flat_timing: mean clk arrival %-9s %7.1f ps over %d registers" $label $mean($slice) $count($slice)]
  puts $summary [format "%-10s %.1f" clk_$label $mean($slice)]
}
close $summary

# ===========================================================================
# Slice pins
# ===========================================================================

# The leaf pins next to a slice pin: its driver inside the slice, and its
# loads inside and outside
proc edge_pins {pin slice} {
  set inside {}
  set outside {}
  set driver ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    set within [string match "u_slice$slice/*" [get_full_name $other]]
    if {[$other is_driver]} {
      if {$within} { set driver $other }
    } elseif {[$other is_load]} {
      if {$within} { lappend inside $other } else { lappend outside $other }
    }
  }
  $pins finish
  return [list $driver $inside $outside]
}

proc arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $min_max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# Each port group is timed by its own search through all its bits, about
# 2 s each. OpenSTA's pin slacks are not used, because on the placed layout
# they came out up to 140 ps more optimistic than the reported paths through
# some slice outputs.
#
# The time of an input group is the latest (setup) or earliest (hold)
# arrival over its bits, at the slice's input buffer. The time of an output
# group is the required time at the slice's output buffer on the group's
# worst path.
set table [open $run_dir/ports.tsv w]
puts $table "slice\tgroup\tdirection\tbits\tslack_ps\tbit\ttime_ps\trelative_ps"
set unconstrained 0
foreach slice $slices {
  array unset bits
  array unset bit_of
  array unset group_times
  array unset bit_times
  set groups {}
  foreach pin [get_pins u_slice$slice/*] {
    if {[$pin is_pwr_gnd]} continue
    set port [$pin port_name]
    if {$port eq "clk"} continue
    set group [port_group $port]
    if {$group ni $groups} { lappend groups $group }
    lappend bits($group) $pin
    set direction($group) [sta::pin_direction $pin]
    lassign [edge_pins $pin $slice] driver inside outside
    set near [expr {$direction($group) eq "input" ? $inside : [list $driver]}]
    foreach leaf $near {
      if {$leaf eq ""} continue
      set bit_of([get_full_name $leaf]) $port
      set time [arrival $leaf $min_max]
      if {$time eq ""} continue
      if {$direction($group) eq "input"} {
        lappend group_times($group) $time
      } else {
        set bit_times($port) $time
      }
    }
  }

  foreach group $groups {
    set ends [find_timing_paths -through $bits($group) -path_delay $min_max]
    set end [lindex $ends 0]
    if {$end eq "" || [$end slack] > 1e20} {
      puts $table "$slice\t$group\t$direction($group)\t[llength $bits($group)]\t-\t-\t-\t-"
      incr unconstrained
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set bit -
    foreach leaf [[$end path] pins] {
      set name [get_full_name $leaf]
      if {[info exists bit_of($name)]} { set bit $bit_of($name) }
    }
    set time -
    if {$direction($group) eq "input" && [info exists group_times($group)]} {
      set time [tcl::mathfunc::$min_max {*}$group_times($group)]
    } elseif {$direction($group) eq "output" && [info exists bit_times($bit)]} {
      set time [expr {$check eq "setup" ? $bit_times($bit) + $slack : $bit_times($bit) - $slack}]
    }
    set relative [expr {$time eq "-" ? "-" : [format %.1f [expr {$time - $mean($slice)}]]}]
    if {$time ne "-"} { set time [format %.1f $time] }
    puts $table [format "%d\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s" $slice $group $direction($group) \
      [llength $bits($group)] $slack $bit $time $relative]
  }
  puts "flat_timing: u_slice$slice timed, [llength $groups] port groups ([elapsed])"
}
close $table
puts "flat_timing: $run_dir/ports.tsv, $unconstrained port groups without a constrained path ([elapsed])"
