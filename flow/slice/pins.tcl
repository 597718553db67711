# ---------------------------------------------------------------------------
# pins.tcl : slice pins by name pattern, after the power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ly [dbu_to_um [$core yMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]
set die [$block getDieArea]
set die_lx [dbu_to_um [$die xMin]]
set die_ly [dbu_to_um [$die yMin]]
set die_ux [dbu_to_um [$die xMax]]

# Supply wires of 0.288 um (M6) and 0.12 um (M5) are wide metal, which needs
# 0.072 um to the next shape, plus half the pin's width.
set ::clearance(M4) [expr {0.072 + 0.012}]
set ::clearance(M5) [expr {0.072 + 0.012}]
set ::clearance(M6) [expr {0.072 + 0.016}]
set ::clearance(M3) [expr {0.072 + 0.009}]
set ::pin_size(M3)  {0.018 0.072}
set ::pin_size(M5)  {0.024 0.096}
set ::pin_size(M4)  {0.096 0.024}
set ::pin_size(M6)  {0.096 0.032}

# Pin at the die edge, given by a point of the edge on the pin's track
proc place_one {name layer x y} {
  lassign $::pin_size($layer) width height
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$x <= [dbu_to_um [$die xMin]]} { set x [expr {$x + $width / 2.0}] }
  if {$x >= [dbu_to_um [$die xMax]]} { set x [expr {$x - $width / 2.0}] }
  if {$y <= [dbu_to_um [$die yMin]]} { set y [expr {$y + $height / 2.0}] }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $::pin_size($layer) -force_to_die_boundary
}

# Macro row
set row_bottom $core_uy
set pair_centers {}
foreach word $::env(MACRO_PAIR_ORDER) {
  set west [find_macro u_bank0_$word]
  set east [find_macro u_bank1_$word]
  set row_bottom [expr {min($row_bottom, [dbu_to_um [[$west getBBox] yMin]])}]
  lappend pair_centers [expr {([dbu_to_um [[$west getBBox] xMin]] + [dbu_to_um [[$east getBBox] xMax]]) / 2.0}]
}

# ===========================================================================
# Supply pins
# ===========================================================================

# The grid's pins for the top are its M6 straps. The M1 and M2 rails end on
# the die edge, where pdngen makes them part of the same pin, so each supply
# pin is rebuilt from its M6 shapes alone. It is left FIRM, so that the
# stock pin placer leaves it alone.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
  $bpin setPlacementStatus FIRM
}

# ===========================================================================
# Payload bus on the west and east edges
# ===========================================================================

# Bit i of the bus leaves on the east edge at the height and on the layer at
# which it enters on the west edge. Over the macro row only M6 is free, and
# bits take every second free M6 track there, up to PAYLOAD_MACRO_ROW_TRACKS.
# With every track taken, global routing overflowed where those bits turn
# down at both ends of the row. The rest run below the row on every second M4
# and M6 track, from the row downwards, which sets the height of the band.
set payload {}
foreach bus {pl_in_data pl_in_side} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[bus_name $name] eq $bus} { lappend bits [list [bit_index $name] $name] }
  }
  foreach bit [lsort -integer -index 0 $bits] { lappend payload [lindex $bit 1] }
}

set row_slots {}
foreach y [lreverse [free_tracks M6 [expr {$row_bottom + 0.1}] [expr {$core_uy - 0.1}] 2 \
                      [supply_intervals M6 $::clearance(M6)]]] {
  if {[llength $row_slots] >= $::env(PAYLOAD_MACRO_ROW_TRACKS)} break
  lappend row_slots [list M6 $y]
}
set band_slots {}
foreach layer {M4 M6} {
  foreach y [free_tracks $layer [expr {$core_ly + 0.5}] [expr {$row_bottom - 0.1}] 2 [supply_intervals $layer $::clearance($layer)]] {
    lappend band_slots [list $layer $y]
  }
}
set slots [concat $row_slots [lsort -real -decreasing -index 1 $band_slots]]
if {[llength $slots] < [llength $payload]} {
  error "pins: [llength $payload] payload bits need more than the [llength $slots] tracks on the side edges"
}

foreach name $payload slot [lrange $slots 0 [expr {[llength $payload] - 1}]] {
  lassign $slot layer y
  place_one $name $layer $die_lx $y
  place_one [string map {pl_in_ pl_out_} $name] $layer $die_ux $y
}
set band_bottom [lindex [lindex $slots [expr {[llength $payload] - 1}]] 1]
puts [format "Payload pins: %d bits, %d over the macro row, band from %.3f to %.3f um" \
  [llength $payload] [llength $row_slots] $band_bottom $row_bottom]

# ===========================================================================
# Engine, fill, control and scan pins on the south edge
# ===========================================================================

# Slots on every step-th track of M3 and of M5, clear of the M5 straps
proc south_slots {low high step} {
  set slots {}
  foreach layer {M3 M5} {
    foreach x [free_tracks $layer $low $high $step [supply_intervals $layer $::clearance($layer)]] {
      lappend slots [list $layer $x]
    }
  }
  return [lsort -real -index 1 $slots]
}

# Columns
# The data and mask bits of word k sit under the pair of data word k, bit for
# bit across the buses. All other ports sit under the tag pair, grouped by
# interface in the order below, with the clock near the middle.
set control_order {
  tx_req_valid tx_req_write tx_req_qpn tx_req_seq tx_req_credit
  tx_rsp_announce tx_rsp_announce_seq tx_rsp_cancel tx_rsp_valid tx_rsp_grant tx_rsp_seq
  tx_hit tx_miss tx_evict
  cfg_field_owner rst_n clk init_done
  fl_req_avail fl_req_grant fl_req_kind fl_req_qpn fl_req_dirty fl_rsp_valid fl_rsp_qpn
  rx_req_valid rx_req_write rx_req_qpn rx_req_seq rx_req_credit
  rx_rsp_announce rx_rsp_announce_seq rx_rsp_cancel rx_rsp_valid rx_rsp_grant rx_rsp_seq
  rx_hit rx_miss rx_evict
}
set data_order {tx_req_data rx_req_data fl_rsp_data tx_rsp_data rx_rsp_data fl_req_data}
set mask_order {tx_req_mask rx_req_mask}
# Sort keys put the mask bit of a byte ahead of the byte's data bits.
set scan_ports {}
set unplaced {}
set columns {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bus [bus_name $name]
  set bit [bit_index $name]
  if {[string match pl_* $bus]} continue
  if {$bus in [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT) $::env(SCAN_ENABLE_PORT)]} {
    lappend scan_ports $name
  } elseif {[set index [lsearch -exact $data_order $bus]] >= 0} {
    dict lappend columns data[expr {$bit / 64}] [list [expr {($bit % 64) * 10 + $index + 2}] $name]
  } elseif {[set index [lsearch -exact $mask_order $bus]] >= 0} {
    dict lappend columns data[expr {$bit / 8}] [list [expr {($bit % 8) * 80 + $index}] $name]
  } elseif {[set index [lsearch -exact $control_order $bus]] >= 0} {
    dict lappend columns tag [list [expr {$index * 1000 + max($bit, 0)}] $name]
  } else {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} { error "pins: no rule places [join $unplaced {, }]" }

# Each column spreads its pins evenly over its free slots.
set used {}
set last [expr {[llength $pair_centers] - 1}]
for {set index 0} {$index <= $last} {incr index} {
  set word [lindex $::env(MACRO_PAIR_ORDER) $index]
  set center [lindex $pair_centers $index]
  set ports [lsort -integer -index 0 [dict get $columns $word]]
  set low [expr {$index == 0 ? $core_lx : ($center + [lindex $pair_centers [expr {$index - 1}]]) / 2.0}]
  set high [expr {$index == $last ? $core_ux : ($center + [lindex $pair_centers [expr {$index + 1}]]) / 2.0}]
  set count [llength $ports]
  set slots [south_slots [expr {$low + 0.5}] [expr {$high - 0.5}] 3]
  if {[llength $slots] < $count} { set slots [south_slots [expr {$low + 0.5}] [expr {$high - 0.5}] 2] }
  if {[llength $slots] < $count} { error "pins: column $word has $count pins for [llength $slots] slots" }
  for {set pin 0} {$pin < $count} {incr pin} {
    set slot [lindex $slots [expr {$count == 1 ? [llength $slots] / 2 : round($pin * ([llength $slots] - 1) / double($count - 1))}]]
    lassign $slot layer x
    place_one [lindex [lindex $ports $pin] 1] $layer $x $die_ly
    lappend used $slot
  }
  puts [format "South column %-6s %4d pins from %.2f to %.2f um" $word $count $low $high]
}

# Scan pins
# Chain k is stitched within the k-th strip of the core, so its input and
# output sit at the foot of that strip, on the nearest slots left free.
set strips $::env(SCAN_CHAIN_COUNT)
set free {}
foreach slot [south_slots [expr {$core_lx + 0.5}] [expr {$core_ux - 0.5}] 3] {
  if {$slot ni $used} { lappend free $slot }
}
foreach name [lsort -dictionary $scan_ports] {
  set bit [bit_index $name]
  set target [expr {$bit < 0 ? ($core_lx + $core_ux) / 2.0 : $core_lx + ($bit + 0.5) * ($core_ux - $core_lx) / $strips}]
  set best 0
  for {set index 1} {$index < [llength $free]} {incr index} {
    if {abs([lindex $free $index 1] - $target) < abs([lindex $free $best 1] - $target)} { set best $index }
  }
  lassign [lindex $free $best] layer x
  place_one $name $layer $x $die_ly
  set free [lreplace $free $best $best]
}
puts "Scan pins: [llength $scan_ports] placed by chain strip"
