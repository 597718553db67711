# ---------------------------------------------------------------------------
# physical.tcl : abstract, netlists and parasitics of one level
# ---------------------------------------------------------------------------

set level    $::env(VIEWS_LEVEL)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "physical.tcl: $::env(VIEWS_DB) holds [$block getName], not $level" }

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The bloated obstructions cover the edge pins as well, so they are opened
# at each pin as in the abstract that the top is built with.
source [file dirname [info script]]/../top/slice_access.tcl
write_abstract_lef -bloat_occupied_layers $views/$level.lef
open_slice_access $views/$level.lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Masters without a signal pin are the fill, tap and decap cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} { dict set physical $name 1 }
}
puts "physical.tcl: physical-only masters [lsort [dict keys $physical]]"

write_verilog -remove_cells [dict keys $physical] $views/$level.v
write_verilog -include_pwr_gnd $views/${level}_pg.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's rules hold one RC model, so one extraction serves every corner
# and each corner's file carries the same parasitics.
if {[info exists ::env(VIEWS_SPEF)] && !$::env(VIEWS_SPEF)} {
  puts "physical.tcl: extraction left out"
  exit 0
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $views/${level}_$corner.spef
}
