# ---------------------------------------------------------------------------
# spine_picture.tcl : congestion map of the end bands and the middle
# ---------------------------------------------------------------------------

read_db $::env(SPINE_INPUT)
if {![grt::have_routes]} {
  puts "FAIL spine picture: [file tail $::env(SPINE_INPUT)] has no global routes"
  exit 1
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set top   [expr {[$die yMax] / double($dbu)}]
set window 240.0

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

set middle [expr {$width / 2 - $window / 2}]
foreach {name west} [list west 0 middle $middle east [expr {$width - $window}]] {
  save_image -area [list $west 0 [expr {$west + $window}] $top] -width 600 \
    $::env(SPINE_OUTPUT)_$name.png
}
