# ---------------------------------------------------------------------------
# macro_place.tcl : ten register files in one row along the north edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]

# Pairs
# Each pair holds bank 0 (west, mirrored) and bank 1 (east) of one word, so
# that both pin edges face the pair's channel. Pairs sit at equal pitch, each
# over its own column of bit-sliced logic, with the tag pair in the middle.
set pairs $::env(MACRO_PAIR_ORDER)
set channel $::env(MACRO_CHANNEL_WIDTH)
set pitch [expr {($core_ux - $core_lx) / [llength $pairs]}]
set row [list]

foreach word $pairs {
  set west [find_macro u_bank0_$word]
  set east [find_macro u_bank1_$word]
  set width [dbu_to_um [[$west getMaster] getWidth]]
  set height [dbu_to_um [[$west getMaster] getHeight]]
  set center [expr {$core_lx + ([llength $row] / 2 + 0.5) * $pitch}]
  set y [expr {$core_uy - $height}]
  set west_x [snap [expr {$center - $channel / 2.0 - $width}] 0.054 round]
  set east_x [expr {$west_x + $width + $channel}]

  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  lappend row $west $east
}

# Keep-outs
# Any gap along the macro row narrower than MACRO_ROW_MIN_WIDTH would hold
# rows without taps, so it is blocked for cells: the pair channels, the gaps
# between pairs and the ends of the row.
set min_width $::env(MACRO_ROW_MIN_WIDTH)
set edges [list $core_lx]
foreach inst $row {
  set box [$inst getBBox]
  lappend edges [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]
}
lappend edges $core_ux
set row_bottom [dbu_to_um [[[lindex $row 0] getBBox] yMin]]
set blocked 0
foreach {low high} $edges {
  if {$high - $low > 0.0 && $high - $low < $min_width} {
    create_blockage -region [list $low $row_bottom $high $core_uy]
    incr blocked
  }
}
puts "Macro row: [llength $row] macros at y = $row_bottom um, $blocked gaps blocked"
