# ---------------------------------------------------------------------------
# pin_on_north_edge.tcl : one payload output moved to the north edge
# ---------------------------------------------------------------------------

# Applied by check_floorplan.tcl through CHECK_EDIT: the check must fail on
# the pin's edge and on the payload pair that no longer lines up.
set die [[ord::get_db_block] getDieArea]
set x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0 + 0.012}]
set y [expr {[ord::dbu_to_microns [$die yMax]] - 0.048}]
place_pin -pin_name {pl_out_data[0]} -layer M5 -location [list $x $y] \
  -pin_size {0.024 0.096} -force_to_die_boundary
