# ---------------------------------------------------------------------------
# util.tcl : shared procedures of the slice and top hooks
# ---------------------------------------------------------------------------

# ===========================================================================
# Units and grids
# ===========================================================================

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nearest multiple of step at or below (floor), above (ceil) or nearest (round)
proc snap {value step {mode round}} {
  return [expr {$step * [tcl::mathfunc::$mode [expr {$value / double($step)}]]}]
}

# Routing track of a layer: {offset pitch} in um, across the layer's direction
proc layer_track {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [dbu_to_um $origin] [dbu_to_um $step]]
}

# ===========================================================================
# Cells
# ===========================================================================

# Scan twin of a plain ASAP7 flop (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L),
# or an empty string for any other master
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return SDFH${drive}_$flavour
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# Non-inverting buffer of the kit (BUF* or the HB* hold buffers)
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Each x1 scan flop whose output net spans more than reach (half-perimeter
# of its pins, in database units) takes its x4 twin, which has the same
# pins. Returns the number of flops swapped.
proc upsize_long_flops {reach} {
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF[HL])x1_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} continue
    set twin [[ord::get_db] findMaster ${base}x4_$flavour]
    if {$twin eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set xs {}
      set ys {}
      foreach pin [[$iterm getNet] getITerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $reach} {
        $inst swapMaster $twin
        incr upsized
        break
      }
    }
  }
  return $upsized
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Bit index of a port or net name such as data[12], or -1 for a scalar
proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} { return $bit }
  return -1
}

proc bus_name {name} {
  regsub {\\?\[[0-9]+\\?\]$} $name "" base
  return $base
}

# ===========================================================================
# Supply shapes
# ===========================================================================

# Intervals {low high} in um, across the layer's direction, that supply
# wires of the layer occupy, widened by margin on each side
proc supply_intervals {layer_name margin} {
  set intervals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set low [$box xMin]
          set high [$box xMax]
        } else {
          set low [$box yMin]
          set high [$box yMax]
        }
        lappend intervals [list [expr {[dbu_to_um $low] - $margin}] [expr {[dbu_to_um $high] + $margin}]]
      }
    }
  }
  return [lsort -real -index 0 $intervals]
}

proc in_intervals {value intervals} {
  foreach interval $intervals {
    lassign $interval low high
    if {$value >= $low && $value <= $high} { return 1 }
  }
  return 0
}

# Track positions of a layer between low and high, every step tracks,
# clear of the given intervals
proc free_tracks {layer_name low high step intervals} {
  lassign [layer_track $layer_name] offset pitch
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set positions {}
  for {set index $first} {1} {incr index $step} {
    set position [expr {$offset + $index * $pitch}]
    if {$position > $high} break
    if {![in_intervals $position $intervals]} {
      lappend positions [format %.3f $position]
    }
  }
  return $positions
}

# ===========================================================================
# Instances
# ===========================================================================

# The one macro whose instance name starts with prefix
proc find_macro {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${prefix}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro named ${prefix}*, found [llength $found]"
  }
  return [lindex $found 0]
}
