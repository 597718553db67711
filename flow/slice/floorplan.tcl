# ---------------------------------------------------------------------------
# floorplan.tcl : slice outline from the synthesised cell area
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

# Cell and macro area
# Plain flops are counted as their scan twins, which replace them right after
# the floorplan is made.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + [dbu_to_um [$master getWidth]]}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The height is a multiple of 2.16 um, which holds whole rows (0.27 um) and
# keeps the macros' M4 pins on track when they are flush with the north edge.
# The width holds at least the macro row: the macros, a channel in each pair
# and 1 um between pairs.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set row_width [expr {$macro_width + $macro_count / 2 * ($::env(MACRO_CHANNEL_WIDTH) + 1.0)}]
if {$width < $row_width} { set width $row_width }
set width [format %.3f [snap $width 0.216 ceil]]
set height [format %.3f [snap [expr {$core_area / $width}] 2.16 round]]

# Margins
# The core starts 1.08 um (x) and 2.16 um (y) inside the die, which keeps the
# rails and strap ends inside it and the rows, the M2 track pattern and the
# macros' M4 pins on their grids.
set margin_x 1.08
set margin_y 2.16
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$width + $margin_x}] [expr {$height + $margin_y}]]

puts [format "Slice core %.3f x %.3f um: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
