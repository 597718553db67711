# ---------------------------------------------------------------------------
# pdn.tcl : top power grid on M8 and M9 down to the slices
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Slice row
# ---------------------------------------------------------------------------

# The straps above M6 follow the placed slices, so that the grid keeps its
# place over them when the die or the spine changes height
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [lindex [$inst getLocation] 0] $inst
}]]
if {[llength $slices] < 2} {
  utl::error FLW 911 "the top grid needs the placed slices, found [llength $slices]"
}
set first       [lindex $slices 0 1]
set slice_pitch [expr {[lindex $slices 1 0] - [lindex $slices 0 0]}]

# Supply stripes of the slice: x extent and the lowest stripe of each net
foreach net {VDD VSS} {
  set stripe($net) {}
}
foreach mterm [[$first getMaster] getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend stripe($net) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
if {![llength $stripe(VDD)] || ![llength $stripe(VSS)]} {
  utl::error FLW 912 "no M6 supply stripes on [[$first getMaster] getName]"
}
lassign [$first getLocation] slice_x slice_y
set vdd_stripes  [lsort -integer -index 2 $stripe(VDD)]
lassign [lindex $vdd_stripes 0] x_low x_high vdd_low vdd_high
lassign [lindex [lsort -integer -index 2 $stripe(VSS)] 0] - - vss_low vss_high
set stripe_pitch [expr {[lindex $vdd_stripes 1 2] - $vdd_low}]
set middle_x     [expr {$slice_x + ($x_low + $x_high) / 2}]
set vdd_y        [expr {$slice_y + ($vdd_low + $vdd_high) / 2}]
set vss_y        [expr {$slice_y + ($vss_low + $vss_high) / 2}]
if {$vss_y >= $vdd_y} {
  utl::error FLW 913 "the M8 pairs expect each VSS stripe of the slice below its VDD stripe"
}

# Offset of a strap centre from the core's edge, within one pitch
proc strap_offset {centre edge pitch} {
  set offset [expr {($centre - $edge) % $pitch}]
  return [expr {double($offset) / $::dbu}]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Die grid
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains {CORE} -pins {M9} -starts_with GROUND

# Spine rows and straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# M7 pairs, sixteen to a slice pitch, half a pitch from each slice middle
set m7_width   0.544
set m7_space   0.072
set m7_pitch   [expr {$slice_pitch / 16}]
set m7_offset  [strap_offset [expr {$middle_x + $m7_pitch / 2 - round(($m7_width + $m7_space) / 2 * $dbu)}] \
                  [$core xMin] $m7_pitch]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_space -pitch [um $m7_pitch] \
  -offset $m7_offset -starts_with POWER

# The drop analysis draws each slice's current at the middle of its M6
# stripes, where the run to the nearest M7 via costs 1.3 ohm/um. Three pairs
# stand there, VDD and VSS alternating, so that each net has vias 0.31, 1.05
# and 1.67 um from the middle. The pairs are 0.2 um apart, because pdngen
# drops a strap that comes closer than that to a strap of another
# add_pdn_stripe.
set cluster_step [expr {round((2 * $m7_width + $m7_space + 0.2) * $dbu)}]
foreach shift {-1 0 1} {
  set centre [expr {$middle_x + $shift * $cluster_step - round(($m7_width + $m7_space) / 2 * $dbu)}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_space -pitch [um $slice_pitch] \
    -offset [strap_offset $centre [$core xMin] $slice_pitch] -starts_with POWER
}

# M8 pairs on the pitch of the slice stripes, VSS below its VSS stripe and
# VDD above its VDD stripe, each 1.158 um away, so that every stripe has an
# M7 run of about 1.2 um to an M8 strap of its net. M8 needs 1.0 um beside a
# strap wider than 1 um.
set m8_pitch  $stripe_pitch
set m8_space  1.0
set m8_width  [expr {[um $m8_pitch] / 2 - $m8_space}]
set m8_gap    [expr {($m8_pitch / 2 - ($vdd_y - $vss_y)) / 2}]
set m8_offset [strap_offset [expr {$vss_y - $m8_gap}] [$core yMin] $m8_pitch]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_space -pitch [um $m8_pitch] \
  -offset $m8_offset

# M9 pairs, 24 to a slice pitch, one pair centred on each slice middle.
# The bump columns stand on the slice middles too (scripts/bump_sources.py).
set m9_pitch  [expr {$slice_pitch / 24}]
set m9_space  1.0
set m9_width  [expr {floor(([um $m9_pitch] / 2 - $m9_space) / 0.002) * 0.002}]
set m9_space  [expr {[um $m9_pitch] / 2 - $m9_width}]
set m9_offset [strap_offset [expr {$middle_x - $m9_pitch / 4}] [$core xMin] $m9_pitch]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_space -pitch [um $m9_pitch] \
  -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# The halo keeps the spine's M5 and M6 straps out of the channels and the
# row ends, which carry the payload. It trims only the layers that the
# slice occupies, so M7 to M9 run on across the channels.
define_pdn_grid -name slice -macro -cells {qpc_slice} -voltage_domains {CORE} \
  -halo {9.0 0.0 9.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
