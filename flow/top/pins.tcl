# ---------------------------------------------------------------------------
# pins.tcl : top ports by interface and edge
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set spine_low  [expr {([$core yMin] + 2 * $dbu) / double($dbu)}]
set spine_high [expr {$spine_top / double($dbu) - 4.0}]
set middle     [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# ---------------------------------------------------------------------------
# Engines at the ends of the spine
# ---------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports tx_*] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports rx_*] -region right:$spine_low-$spine_high

# ---------------------------------------------------------------------------
# South edge, middle of the spine
# ---------------------------------------------------------------------------

# The clock enters at the middle, where its trunk starts
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.4} \
  -force_to_die_boundary

set fill_west  [expr {$middle - 130}]
set fill_east  [expr {$middle + 130}]
set_io_pin_constraint -pin_names [get_ports fl_*] -region bottom:$fill_west-$fill_east
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
  -region bottom:[expr {$fill_west - 60}]-[expr {$fill_west - 4}]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_out* scan_in[8] rst_n}] \
  -region bottom:[expr {$fill_east + 4}]-[expr {$fill_east + 40}]

# ---------------------------------------------------------------------------
# Scan inputs below the west slice
# ---------------------------------------------------------------------------

# Chains 0 to 7 start in u_slice0, so each scan input enters straight below
# its pin on that slice. From the middle they were 700 um of wire in the
# functional mode, where the port delay is half the period.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *slice0 [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match scan_in* $name]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} \
        -force_to_die_boundary
    }
  }
}
