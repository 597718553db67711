# ---------------------------------------------------------------------------
# place.tcl : payload band and scan chains after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Payload flops
# Each one is the register between pl_in_* bit i and pl_out_* bit i, found
# from either port through at most four buffers or inverters.
proc register_near {net direction depth} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_output [$iterm isOutputSignal]
    if {($direction eq "load") == $is_output} continue
    if {[is_register $inst]} { return $inst }
    if {$depth == 0 || ![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] != $is_output} {
        set found [register_near [$other getNet] $direction [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

set flops {}
set pin_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pl_in_* $name]} {
    set flop [register_near [$bterm getNet] load 4]
  } elseif {[string match pl_out_* $name]} {
    set flop [register_near [$bterm getNet] driver 4]
  } else {
    continue
  }
  if {$flop eq ""} { error "place: no register found next to $name" }
  dict set flops [$flop getName] $flop
  lappend pin_heights [[$bterm getBBox] yMin]
}

# Band
# From the lowest payload pin up to the top of the full-width rows under the
# macro row. Other cells share it.
set band_low [tcl::mathfunc::min {*}$pin_heights]
set band_high [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}

# Flops that global placement left outside the band are moved two rows inside
# its nearest edge before legalisation. The band is not a region, because the
# global placer treats every region as a fence that keeps all other cells out.
set moved 0
set margin [um_to_dbu 0.54]
dict for {name flop} $flops {
  lassign [$flop getLocation] x y
  set top [expr {$band_high - [[$flop getMaster] getHeight]}]
  if {$y < $band_low || $y > $top} {
    $flop setLocation $x [expr {min(max($y, $band_low + $margin), $top - $margin)}]
    incr moved
  }
}
puts [format "Payload band: %d flops between %.3f and %.3f um, %d moved into it" \
  [dict size $flops] [dbu_to_um $band_low] [dbu_to_um $band_high] $moved]

# Port buffers
# A payload bit crosses the whole slice, and its input and output buffers
# cost no wire length anywhere along the way, so global placement left some
# of them across the slice from their pins (410 ps of slew on the port wire
# at input909/A in S9, 170 um from its pin). Each buffer farther than 100 um
# from its pin is drawn along the line to the pin until it is 60 um away.
# Pulled to within 12 um instead, the buffers of both side edges crowded
# their corners under the macro row, and global routing overflowed there.
set reach [um_to_dbu 100]
set pull [um_to_dbu 60]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer $buffer]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$buffer getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $pin_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $pin_y}]
  set distance [expr {abs($dx) + abs($dy)}]
  if {$distance <= $reach} continue
  set x [expr {round($pin_x + $dx * $pull / double($distance)) - $width / 2}]
  set y [expr {round($pin_y + $dy * $pull / double($distance)) - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), $band_high - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved towards their pins"

# Scan chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
