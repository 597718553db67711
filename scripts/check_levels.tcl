# ---------------------------------------------------------------------------
# check_levels.tcl : threshold voltages, slice utilisation and slice channels
# ---------------------------------------------------------------------------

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

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ===========================================================================
# Inputs
# ===========================================================================

# Run from the project root. CHECK_ONLY limits the run to some of slvt,
# utilisation and channels. CHECK_EDIT is a Tcl file applied to the database
# named by CHECK_EDIT_ROLE (slice_final, top_final, slice_floorplan or
# top_placed) before the checks, with that database's block in $block.
set slice_results build/slice/results/asap7/qpc_slice/base
set top_results build/top/results/asap7/qpc_top/base
set databases [dict create \
  slice_final     [setting CHECK_SLICE_FINAL $slice_results/6_final.odb] \
  top_final       [setting CHECK_TOP_FINAL $top_results/6_final.odb] \
  slice_floorplan [setting CHECK_SLICE_FLOORPLAN $slice_results/2_floorplan.odb] \
  top_placed      [setting CHECK_TOP_PLACED $top_results/3_place.odb]]
set checks [setting CHECK_ONLY "slvt utilisation channels"]

proc open_database {role} {
  set file [dict get $::databases $role]
  if {![file exists $file]} { error "no database $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[setting CHECK_EDIT ""] ne "" && [setting CHECK_EDIT_ROLE ""] eq $role} {
    apply {{block file} { source $file }} $block $::env(CHECK_EDIT)
  }
  puts "check_levels: $role $file"
  return $block
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps, fill, decap and end caps carry no logic
proc physical_only {master} {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 1 }
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ===========================================================================
# Threshold voltages
# ===========================================================================

# SLVT cells (*_ASAP7_75t_SL) may make up at most 35% of the standard cells
# of each level, counted by instance on its own final database. Macros and
# the slice instances of the top are not cells of that level, and physical
# cells are left out.
if {"slvt" in $checks} {
  foreach role {slice_final top_final} {
    set problems {}
    set flavours {L 0 R 0 SL 0}
    set other 0
    if {[catch {open_database $role} block]} {
      verdict "threshold voltages of $role" [list $block]
      continue
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      } else {
        incr other
      }
    }
    set total [expr {[tcl::mathop::+ {*}[dict values $flavours]] + $other}]
    set share [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
    if {$total == 0} { lappend problems "no standard cells" }
    if {$share > 35.0} { lappend problems [format "SLVT is %.1f%% of %d cells, at most 35%%" $share $total] }
    verdict [format "threshold voltages of %s: %d LVT, %d RVT, %d SLVT, %d other (%.1f%% SLVT)" $role \
      [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $other $share] $problems
  }
}

# ===========================================================================
# Slice utilisation
# ===========================================================================

# FLOORPLAN_UTILIZATION sizes the slice core in its own floorplan hook: the
# synthesised cells, with plain flops counted as the scan flops that replace
# them, plus the macros, over the core area. The floorplan database holds
# that netlist after the swap, so its cells and macros, taps aside, give the
# same ratio. The start must be 52% within one point.
if {"utilisation" in $checks} {
  set problems {}
  if {[catch {open_database slice_floorplan} block]} {
    verdict "slice utilisation" [list $block]
  } else {
    set db [[$block getChip] getDb]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[physical_only $master]} continue
      if {[regexp {^DFFHQN(x[1-3])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
      }
      if {[$master isBlock]} {
        set macros [expr {$macros + [area_um2 $master $dbu]}]
      } else {
        set cells [expr {$cells + [area_um2 $master $dbu]}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilisation [expr {100.0 * ($cells + $macros) / $core_area}]
    if {abs($utilisation - 52.0) > 1.0} {
      lappend problems [format "utilisation %.2f%%, 52%% within one point" $utilisation]
    }
    verdict [format "slice utilisation %.2f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
      $utilisation $cells $macros $core_area] $problems
  }
}

# ===========================================================================
# Slice channels
# ===========================================================================

# The eight slices stand in one row, u_slice0 at the west end, with plain
# channels of at most 12 um between neighbours.
if {"channels" in $checks} {
  set problems {}
  set gaps {}
  if {[catch {open_database top_placed} block]} {
    verdict "slice channels" [list $block]
  } else {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    for {set index 0} {$index < 8} {incr index} {
      set inst [$block findInst u_slice$index]
      if {$inst eq "NULL"} {
        lappend problems "no u_slice$index"
        continue
      }
      if {![$inst isPlaced]} { lappend problems "u_slice$index is not placed" }
      lappend boxes $index [$inst getBBox]
    }
    set west ""
    foreach {east east_box} $boxes {
      if {$west ne ""} {
        set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
        lappend gaps [format %.3f $gap]
        if {[$east_box yMin] != [$west_box yMin]} { lappend problems "u_slice$east is not in the row of u_slice$west" }
        if {$gap < 0} {
          lappend problems [format "u_slice%d overlaps or stands west of u_slice%d (%.3f um)" $east $west $gap]
        } elseif {$gap > 12.0} {
          lappend problems [format "channel u_slice%d to u_slice%d is %.3f um, at most 12 um" $west $east $gap]
        }
      }
      set west $east
      set west_box $east_box
    }
    verdict "slice channels, um: $gaps" $problems
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

puts "check_levels: $::passes passed, $::failures failed"
exit [expr {$::failures > 0}]
