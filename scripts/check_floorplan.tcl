# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed slice against its floorplan and scan targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common util.tcl]

proc setting {name} {
  if {![info exists ::settings($name)]} { error "check_floorplan: no setting $name" }
  return $::settings($name)
}

set ::failures 0
set ::passes 0
proc verdict {name problems} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 9] { puts "     $problem" }
  } else {
    incr ::passes
    puts "PASS $name"
  }
}

# ===========================================================================
# Inputs
# ===========================================================================

# Run from the project root. CHECK_SETTINGS may list several files, later
# ones overriding earlier ones. CHECK_EDIT is a Tcl file applied to the
# database before the checks, which is how the test cases change it.
set database "build/slice/results/asap7/qpc_slice/base/3_place.odb"
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set settings_files "flow/slice/config.mk"
if {[info exists ::env(CHECK_SETTINGS)]} { set settings_files $::env(CHECK_SETTINGS) }

foreach file $settings_files {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      set ::settings($name) $value
    }
  }
  close $channel
}

read_db $database
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ly [dbu_to_um [$core yMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAP* [[$inst getMaster] getName]]} {
    set placed 1
    break
  }
}
puts "check_floorplan: $database ([expr {$placed ? {placed} : {not placed}}])"

# ===========================================================================
# Outline and utilisation
# ===========================================================================

set problems {}
foreach margin [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  if {$margin < 0 || $margin > [um_to_dbu 2.16]} { lappend problems "core margin [dbu_to_um $margin] um" }
}
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
if {abs($aspect / [setting FLOORPLAN_ASPECT_RATIO] - 1.0) > 0.10} {
  lappend problems [format "aspect %.2f, target %s" $aspect [setting FLOORPLAN_ASPECT_RATIO]]
}
verdict "outline, core [format {%.2f x %.2f um} [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]" $problems

# Cells, taps and macros over the core. Repair buffers and resizing add up to
# about ten points between the floorplan and the placed database.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
set target [setting FLOORPLAN_UTILIZATION]
set problems {}
if {$utilisation < $target - 2.0 || $utilisation > $target + ($placed ? 12.0 : 2.0)} {
  lappend problems [format "utilisation %.1f%%, target %s%%" $utilisation $target]
}
verdict [format "utilisation %.1f%%" $utilisation] $problems

# Threshold voltages
# SLVT cells may make up at most 35% of the cells, taps and fill aside.
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} { dict incr flavours $flavour }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set share [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
set problems {}
if {$share > 35.0} { lappend problems [format "SLVT is %.1f%% of the cells" $share] }
verdict [format "threshold voltages: %d LVT, %d RVT, %d SLVT (%.1f%%)" \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $share] $problems

# ===========================================================================
# Macro row
# ===========================================================================

set problems {}
set row {}
set previous_x $core_lx
foreach word [setting MACRO_PAIR_ORDER] {
  foreach bank {0 1} orientation {MY R0} {
    if {[catch {find_macro u_bank${bank}_$word} inst]} {
      lappend problems $inst
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} { lappend problems "$name is [$inst getOrient], not $orientation" }
    if {[$box yMax] != [$core yMax]} { lappend problems "$name is not flush with the north edge" }
    if {![$inst isFixed]} { lappend problems "$name is not fixed" }
    if {[dbu_to_um [$box xMin]] < $previous_x} { lappend problems "$name is out of the west-to-east order" }
    set previous_x [dbu_to_um [$box xMax]]
    lappend row $inst
  }
}
foreach {west east} $row {
  set channel [expr {[dbu_to_um [[$east getBBox] xMin]] - [dbu_to_um [[$west getBBox] xMax]]}]
  if {abs($channel - [setting MACRO_CHANNEL_WIDTH]) > 0.06} {
    lappend problems [format "channel of %s is %.3f um" [$west getName] $channel]
  }
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != [llength $row] || [llength $row] == 0} { lappend problems "$macro_count macros, [llength $row] in the row" }
verdict "macro row, [llength $row] macros in [llength [setting MACRO_PAIR_ORDER]] pairs" $problems

# Keep-outs
set problems {}
if {[llength $row]} {
  set row_bottom [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
  set edges [list [$core xMin]]
  foreach inst $row { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
  lappend edges [$core xMax]
  foreach {low high} $edges {
    if {$high <= $low || $high - $low >= [um_to_dbu [setting MACRO_ROW_MIN_WIDTH]]} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $low && [$box xMax] >= $high && [$box yMin] <= $row_bottom && [$box yMax] >= [$core yMax]} {
        set covered 1
      }
    }
    if {!$covered} { lappend problems [format "gap %.2f to %.2f um has no blockage" [dbu_to_um $low] [dbu_to_um $high]] }
  }
  foreach site_row [$block getRows] {
    if {[[$site_row getBBox] yMax] > $row_bottom} { lappend problems "row [$site_row getName] reaches into the macro row" }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[[$inst getBBox] yMax] > $row_bottom} { lappend problems "[$inst getName] stands in the macro row" }
  }
}
verdict "keep-outs along the macro row" $problems

# ===========================================================================
# Pins
# ===========================================================================

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set columns {}
set pair_order [setting MACRO_PAIR_ORDER]
for {set index 0} {$index < [llength $row] / 2} {incr index} {
  set center [expr {([[[lindex $row [expr {2 * $index}]] getBBox] xMin] + [[[lindex $row [expr {2 * $index + 1}]] getBBox] xMax]) / 2.0}]
  lappend columns [dbu_to_um $center]
}
proc column_of {x columns} {
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} { set best $index }
  }
  return $best
}

set problems {}
set payload_heights {}
set over_row 0
set scan_buses [list [setting SCAN_IN_PORT] [setting SCAN_OUT_PORT] [setting SCAN_ENABLE_PORT]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} { lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend problems "$name is not placed"
    continue
  }
  set side [pin_side $bterm]
  set layer [pin_layer $bterm]
  set bus [bus_name $name]
  set bit [bit_index $name]
  if {[string match pl_in_* $name]} {
    set mate [$block findBTerm [string map {pl_in_ pl_out_} $name]]
    if {$side ne "west" || $layer ni {M4 M6}} { lappend problems "$name on the $side edge, $layer" }
    if {$mate eq "NULL" || [pin_side $mate] ne "east" || [pin_layer $mate] ne $layer || \
        [[$mate getBBox] yMin] != [[$bterm getBBox] yMin]} {
      lappend problems "[string map {pl_in_ pl_out_} $name] does not mirror $name on the east edge"
    }
    lappend payload_heights [[$bterm getBBox] yMin]
    if {[llength $row] && [[$bterm getBBox] yMin] >= $row_bottom} { incr over_row }
  } elseif {[string match pl_out_* $name]} {
    if {$side ne "east" || $layer ni {M4 M6}} { lappend problems "$name on the $side edge, $layer" }
  } else {
    if {$side ne "south" || $layer ni {M3 M5}} { lappend problems "$name on the $side edge, $layer" ; continue }
    if {$bus in $scan_buses || ![llength $columns]} continue
    set x [dbu_to_um [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
    set column [lindex $pair_order [column_of $x $columns]]
    if {[regexp {_data$} $bus]} {
      set expected data[expr {$bit / 64}]
    } elseif {[regexp {_mask$} $bus]} {
      set expected data[expr {$bit / 8}]
    } else {
      set expected tag
    }
    if {$column ne $expected} { lappend problems "$name under the $column pair, not $expected" }
  }
}
if {$over_row > [setting PAYLOAD_MACRO_ROW_TRACKS]} {
  lappend problems "$over_row payload bits over the macro row, at most [setting PAYLOAD_MACRO_ROW_TRACKS]"
}
verdict "pins on their edges, layers and columns" $problems

# ===========================================================================
# Payload band
# ===========================================================================

proc follow_buffers {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_register $driver]} { return $driver }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

set problems {}
if {$placed && [llength $payload_heights] && [llength $row]} {
  # Legalisation may move a flop by a row or two past the lowest pin.
  set band_low [expr {[tcl::mathfunc::min {*}$payload_heights] - [um_to_dbu 0.54]}]
  foreach bterm [$block getBTerms] {
    if {![string match pl_out_* [$bterm getName]]} continue
    set driver [driving_register [$bterm getNet]]
    if {$driver eq ""} { lappend problems "no register drives [$bterm getName]" ; continue }
    lassign [$driver getLocation] x y
    if {$y < $band_low || $y >= $row_bottom} { lappend problems "[$driver getName] at y = [dbu_to_um $y] um" }
  }
}
verdict "payload flops in their band" $problems

# ===========================================================================
# Scan
# ===========================================================================

set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_twin $master] ne "" && ![matches_any [$inst getName] [setting SCAN_EXCLUDE_PATTERNS]]} {
    lappend problems "[$inst getName] is a plain $master"
  }
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
verdict "scan flops, [dict size $scan_flops] swapped" $problems

# Chains, traced from scan_in[k] through SI and QN to scan_out[k]
set problems {}
set lengths {}
set stitched 1
for {set chain 0} {$chain < [setting SCAN_CHAIN_COUNT]} {incr chain} {
  set scan_in [$block findBTerm "[setting SCAN_IN_PORT]\[$chain\]"]
  set scan_out [$block findBTerm "[setting SCAN_OUT_PORT]\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { lappend problems "chain $chain has no ports" ; continue }
  set net [follow_buffers [$scan_in getNet]]
  set length 0
  while {1} {
    set next ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict exists $scan_flops $name] && [dict get $scan_flops $name]} { lappend problems "$name is in two chains" ; break }
    dict set scan_flops $name 1
    if {[matches_any $name [setting SCAN_EXCLUDE_PATTERNS]]} { lappend problems "chain $chain passes $name" }
    incr length
    set net [follow_buffers [[$next findITerm QN] getNet]]
  }
  set out_net [$scan_out getNet]
  if {$length == 0} {
    set stitched 0
  } elseif {$net ne $out_net && [follow_buffers $net] ne $out_net} {
    set ends 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]] && [[[$iterm getInst] findITerm A] getNet] eq $net} { set ends 1 }
    }
    if {!$ends} { lappend problems "chain $chain does not end at [$scan_out getName]" }
  }
  lappend lengths $length
}
set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
if {$stitched && $unchained} { lappend problems "$unchained scan flops in no chain" }
if {!$stitched && $placed} { lappend problems "chains are not stitched in a placed database" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths]} {
  lappend problems "chain lengths differ by more than 2%: $lengths"
}
verdict "scan chains [expr {$stitched ? $lengths : {not stitched}}]" $problems

# ===========================================================================
# Routing layers
# ===========================================================================

set problems {}
if {[setting MIN_ROUTING_LAYER] ne "M2"} { lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not M2" }
if {[setting MAX_ROUTING_LAYER] ne "M6"} { lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M6" }
set top_level [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
verdict "routing layers M2 to M6, grid pins on M6" $problems

# ===========================================================================
# Verdict
# ===========================================================================

puts "check_floorplan: $::passes passed, $::failures failed"
exit [expr {$::failures > 0}]
