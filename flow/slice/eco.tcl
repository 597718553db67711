# ---------------------------------------------------------------------------
# eco.tcl : threshold swaps on the routed slice
# ---------------------------------------------------------------------------

# The three threshold flavours of an ASAP7 cell share one layout, so a swap
# changes no wire and needs no routing, only a new GDS. Setup misses that
# the sign-off finds on the routed slice are closed here by swapping the
# cells of each failing path to SLVT, one stage at a time, while hold at
# every corner keeps its margin.
set platform $::env(PLATFORM_DIR)
set parasitics $::env(SLICE_ECO_PARASITICS)

# ===========================================================================
# Routed slice with the sign-off parasitics
# ===========================================================================

define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $::env(SLICE_ECO_SOURCE)
set block [ord::get_db_block]
foreach {corner tag} {slow SS typical TT fast FF} {
  read_spef -corner $corner $parasitics/$tag.spef
}

# The port budgets count from the routed mean clock arrival
set ::clock_tree_built 1
source $::env(SLICE_SDC)

proc report_slack {title} {
  puts [format "eco: %-28s setup SS %8.1f ps  hold SS %7.1f  TT %7.1f  FF %7.1f ps" $title \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner typical] [sta::worst_slack -min -corner fast]]
}
report_slack "before"

# ===========================================================================
# Swaps
# ===========================================================================

# SLVT twin of a cell, or nothing for a macro, a clock-tree cell or a cell
# that is SLVT already
proc faster_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(clk|delaybuf)} [$inst getName]]} { return "" }
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return "" }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Least hold slack over the corners of the paths through an instance's
# outputs
proc hold_after {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Times in ps, the SDC's unit
set margin     $::env(SLICE_ECO_SETUP_MARGIN)
set hold_guard $::env(SLICE_ECO_HOLD_GUARD)
proc max_arrival {pin} {
  set latest -1e9
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
  }
  return $latest
}

# Each round swaps the two slowest stages of every failing path at once, so
# that timing is brought up to date once a round and not once a swap.
set swapped {}
for {set round 0} {$round < $::env(SLICE_ECO_ROUNDS)} {incr round} {

  # Paths from the input ports are left to the port budgets, because their
  # window between setup and hold is narrow (record of run S11, section 3).
  # The endpoints are taken out first, because a later query of arrivals
  # can free the path objects.
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  if {![llength $ends]} break

  set chosen {}
  foreach end $ends {

    # Stages of the path, traced back from the endpoint through the latest
    # input of each cell
    set stages {}
    set pin [get_pins -quiet $end]
    if {$pin eq ""} { set pin [get_ports $end] }
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} break

      # The launching register ends the trace. Its clock to output counts
      # as its stage.
      if {[$master isSequential]} {
        set inst [sta::sta_to_db_inst $cell]
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock ne "" && [faster_twin $inst] ni {"" NULL}} {
          lappend stages [list [expr {[max_arrival $driver] - [max_arrival [lindex $clock 0]]}] $inst]
        }
        break
      }
      set latest ""
      set latest_arrival -1e9
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set arrival [max_arrival $input]
        if {$arrival > $latest_arrival} {
          set latest $input
          set latest_arrival $arrival
        }
      }
      if {$latest eq ""} break
      set inst [sta::sta_to_db_inst $cell]
      if {[faster_twin $inst] ni {"" NULL}} {
        lappend stages [list [expr {[max_arrival $driver] - $latest_arrival}] $inst]
      }
      set pin $latest
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 1] {
      dict set chosen [lindex $stage 1] 1
    }
  }
  if {![dict size $chosen]} break

  foreach inst [dict keys $chosen] {
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster [faster_twin $inst]
  }
  report_slack "round $round, [llength $ends] paths, [dict size $chosen] swaps"
}

# Swaps that leave a hold path under its guard at any corner go back
set reverted 0
dict for {inst master} $swapped {
  if {[hold_after $inst] < $hold_guard} {
    $inst swapMaster $master
    dict unset swapped $inst
    incr reverted
  }
}
utl::info FLW 981 "[dict size $swapped] cells swapped to SLVT, $reverted swapped back for hold"

# ===========================================================================
# Slew
# ===========================================================================

# A pin within the margin of the slew limit at SS gets its net's driver in
# SLVT, whose sharper edge needs no new wire. The limit is tightened in
# this session alone, to find those pins.
set_max_transition [expr {$::env(SLICE_ECO_SLEW_LIMIT) - $::env(SLICE_ECO_SLEW_MARGIN)}] [current_design]
set slew_report $::env(SLICE_ECO_REPORTS)/eco_slew.rpt
report_check_types -max_slew -violators -corner slow > $slew_report

set slew_swaps 0
set slew_pins 0
set report [open $slew_report]
while {[gets $report line] >= 0} {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} continue
  incr slew_pins
  set net [[sta::find_pin [lindex $line 0]] net]
  if {$net eq "NULL"} continue
  foreach driver [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [dict exists $swapped $inst]} continue
    set twin [faster_twin $inst]
    if {$twin eq "" || $twin eq "NULL"} continue
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[hold_after $inst] < $hold_guard} {
      $inst swapMaster $master
    } else {
      dict set swapped $inst $master
      incr slew_swaps
    }
  }
}
close $report
utl::info FLW 982 "$slew_pins pins near the slew limit, $slew_swaps drivers swapped to SLVT"
report_check_types -max_slew -violators -corner slow >> $slew_report

# ===========================================================================
# Hold swaps
# ===========================================================================

# Run again after the hold buffers, on their own extraction, the stage
# finds the last hold misses a few picoseconds deep (run S13: -1.3 ps at SS
# at four request-input registers, -2.3 ps at FF at three output-queue
# registers). Each endpoint within SLICE_ECO_HOLD_SWAP_TARGET ps of a hold
# miss at any corner (this session's clock reference differs from the
# sign-off's by a few picoseconds) takes the slower twin (SLVT to LVT, LVT
# to RVT) of the first cell back from it, the launching register
# included, that has one and whose paths keep the setup margin at SS; a
# swap that would break it goes back, and the next cell back is tried.
proc slower_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(clk|delaybuf)} [$inst getName]]} { return "" }
  if {[regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  return ""
}

# Setup slack through every signal pin of the cell: a register's own data
# pins count too, since its slower twin has a longer setup time.
proc setup_after {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc min_arrival {pin} {
  set earliest 1e9
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {[string is double -strict $arrival]} { set earliest [expr {min($earliest, $arrival)}] }
  }
  return $earliest
}

set hold_swaps 0
set hold_target [expr {[info exists ::env(SLICE_ECO_HOLD_SWAP_TARGET)] ? $::env(SLICE_ECO_HOLD_SWAP_TARGET) : 0}]
set hold_rounds [expr {[info exists ::env(SLICE_ECO_HOLD_SWAPS)] ? $::env(SLICE_ECO_ROUNDS) : 0}]
for {set round 0} {$round < $hold_rounds} {incr round} {
  set ends {}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                    -group_path_count 1000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {![dict size $ends]} break
  set changed 0
  foreach end [dict keys $ends] {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} continue
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} break
      set twin [slower_twin $inst]
      if {$twin ni {"" NULL}} {
        set master [$inst getMaster]
        $inst swapMaster $twin
        if {[setup_after $inst] < $margin} {
          $inst swapMaster $master
        } else {
          incr hold_swaps
          incr changed
          break
        }
      }
      # The launching register, tried above, ends the trace
      if {[[$inst getMaster] isSequential]} break
      set earliest ""
      set earliest_arrival 1e9
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set arrival [min_arrival $input]
        if {$arrival < $earliest_arrival} {
          set earliest $input
          set earliest_arrival $arrival
        }
      }
      if {$earliest eq ""} break
      set pin $earliest
    }
  }
  report_slack "hold round $round, $changed swaps"
  if {!$changed} break
}
utl::info FLW 985 "$hold_swaps cells swapped to a slower threshold for hold"

# ===========================================================================
# Check and write
# ===========================================================================

report_slack "after"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  > $::env(SLICE_ECO_REPORTS)/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  > $::env(SLICE_ECO_REPORTS)/eco_hold.rpt

# The flow streams the GDS from the DEF
set results $::env(SLICE_ECO_RESULTS)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
