# ---------------------------------------------------------------------------
# eco_hold.tcl : hold buffers on the routed slice, after the threshold swaps
# ---------------------------------------------------------------------------

# The flow repairs hold on its own parasitics, and the sign-off's extraction
# of the routed slice still finds registers whose clock comes late behind a
# leaf buffer with a long input wire: the payload registers behind the
# pl_in_data inputs and the message queue behind the receive MSHR, -17 to
# -19 ps at FF (run S13). Each endpoint that misses hold at any corner by
# more than the guard, and has the setup slack at SS to spare, gets
# BUFx2 cells in front of its D pin, one a round, with the timing brought
# up to date between rounds. The buffers go into the gaps of the removed
# fillers, with every other cell locked in place, and only the nets that
# were cut are routed again.
set platform   $::env(PLATFORM_DIR)
set parasitics $::env(SLICE_ECO_PARASITICS)
set results    $::env(SLICE_ECO_RESULTS)
set guard      $::env(SLICE_ECO_HOLD_TARGET)
set setup_keep $::env(SLICE_ECO_HOLD_SETUP_KEEP)
set rounds     $::env(SLICE_ECO_HOLD_ROUNDS)
set cell       $::env(SLICE_ECO_HOLD_CELL)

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

read_db $results/6_final.odb
set block [ord::get_db_block]
foreach {corner tag} {slow SS typical TT fast FF} {
  read_spef -corner $corner $parasitics/$tag.spef
}
set ::clock_tree_built 1
source $::env(SLICE_SDC)

proc report_slack {title} {
  puts [format "eco_hold: %-24s setup SS %8.1f ps  hold SS %7.1f  TT %7.1f  FF %7.1f ps" $title \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner typical] [sta::worst_slack -min -corner fast]]
}
report_slack "before"

# Least hold slack over the corners, and setup slack at SS, of one pin
proc pin_slack {pin kind} {
  if {$kind eq "hold"} {
    set least 1e9
    foreach corner {slow typical fast} {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
        set least [expr {min($least, [get_property $path slack])}]
      }
    }
    return $least
  }
  set least 1e9
  foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
    set least [expr {min($least, [get_property $path slack])}]
  }
  return $least
}

# ===========================================================================
# Buffers
# ===========================================================================

# A new net has no parasitics in this session, so the cut net keeps its
# extracted load at the buffer's input; the buffer stands at the register.
set global_started 0
set inserted {}
set skipped_setup 0
for {set round 1} {$round <= $rounds} {incr round} {
  set ends {}
  foreach corner {fast typical slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $guard] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set ends $name $inst
    }
  }
  if {[dict size $ends] == 0} break
  if {!$global_started} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    set global_started 1
  }
  set added 0
  dict for {name inst} $ends {
    set pin [sta::find_pin $name]
    set hold [pin_slack $pin hold]
    if {$hold >= $guard} continue
    if {[pin_slack $pin setup] < $setup_keep} {
      incr skipped_setup
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name hold_eco -net_name hold_eco_net
    incr added
  }
  report_slack "round $round, $added buffers"
  if {$added == 0} break
}
report_slack "after"

# ===========================================================================
# Placement in the fillers' gaps
# ===========================================================================

set new_insts {}
foreach inst [$block getInsts] {
  if {[string match hold_eco* [$inst getName]]} { lappend new_insts $inst }
}
utl::info FLW 984 "[llength $new_insts] hold buffers inserted, $skipped_setup endpoints left for setup"

if {[llength $new_insts]} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      dict set fillers [$master getName] 1
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match hold_eco* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # ===========================================================================
  # Routing of the cut nets
  # ===========================================================================

  # The cut net's old wire still ends at the register's pin, which now
  # belongs to the buffer's output net: both are routed again.
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(SLICE_ECO_REPORTS)/eco_hold_drc.rpt \
    -droute_end_iter $::env(SLICE_ECO_HOLD_ROUTE_PASSES) -verbose 1
  filler_placement [dict keys $fillers]
  check_placement -verbose
}

# The new buffers and fillers join the supply nets by the block's rules
global_connect

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
