# ---------------------------------------------------------------------------
# lane_char.tcl : delay of a repeated spine lane at SS
# ---------------------------------------------------------------------------

set work     $::env(LANE_WORK)
set step     $::env(LANE_STEP)
set layer    $::env(LANE_LAYER)
set spacings $::env(LANE_SPACINGS)
set reach    $::env(LANE_LENGTH)
set flop     $::env(LANE_FLOP)
set derate   1.05

# ===========================================================================
# Platform
# ===========================================================================

# platform.txt holds the flow's own lists, printed by the ORFS makefile
# with the top's configuration (corner WC, LVT RVT SLVT).
set platform_file [open $work/platform.txt]
foreach line [split [read $platform_file] \n] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    set platform($name) $value
  }
}
close $platform_file

# The slice abstract in the top's list is not needed
read_lef $platform(TECH_LEF)
foreach lef [concat $platform(SC_LEF) $platform(ADDITIONAL_LEFS)] {
  if {[string match $::env(PLATFORM_DIR)/* $lef]} {
    read_lef $lef
  }
}
foreach lib $platform(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}

# ===========================================================================
# Lanes
# ===========================================================================

# One lane for each spacing, each in a row of its own, 10.8 um apart. A
# lane is a launch flop, a repeater beside it, further repeaters every
# spacing and a capture flop one spacing past the last. The hop count
# brings the lane nearest to LANE_LENGTH.
set site    0.054
set row_h   0.27
set origin  5.022
set pitch   40
set hops    {}
set longest 0
foreach spacing $spacings {
  set count [expr {max(1, round($reach / double($spacing)))}]
  lappend hops $count
  set longest [expr {max($longest, $count * $spacing)}]
}

set netlist [open $work/lane.v w]
puts $netlist "module lane (clk);\n  input clk;\nendmodule"
close $netlist
read_verilog $work/lane.v
link_design lane

set die_w [expr {$origin + $longest + 20}]
set die_h [expr {2.16 + $pitch * [llength $spacings] * $row_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list 1.08 1.08 [expr {$die_w - 1.08}] [expr {$die_h - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set rows  [$block getRows]
set clk   [$block findNet clk]

proc snap {x step} {
  return [expr {$step * round($x / $step)}]
}

proc connect {block net_name from to} {
  set net [odb::dbNet_create $block $net_name]
  foreach pin [list $from $to] {
    lassign [split $pin /] inst term
    [[$block findInst $inst] findITerm $term] connect $net
  }
}

# Repeaters start as BUFx12f and are swapped for each cell in turn
set row 4
foreach spacing $spacings count $hops {
  set lane   lane$spacing
  set y      [expr {1.08 + $row * $row_h}]
  set orient [[lindex $rows $row] getOrient]
  set x      [snap [expr {$origin + 1.35}] $site]
  place_inst -name ${lane}_launch -cell $flop -location [list $origin $y] \
    -orientation $orient -status FIRM
  for {set hop 0} {$hop < $count} {incr hop} {
    place_inst -name ${lane}_repeater$hop -cell BUFx12f_ASAP7_75t_R \
      -location [list [snap [expr {$x + $hop * $spacing}] $site] $y] \
      -orientation $orient -status FIRM
  }
  place_inst -name ${lane}_capture -cell $flop \
    -location [list [snap [expr {$x + $count * $spacing}] $site] $y] \
    -orientation $orient -status FIRM

  connect $block ${lane}_hop0 ${lane}_launch/QN ${lane}_repeater0/A
  for {set hop 1} {$hop < $count} {incr hop} {
    connect $block ${lane}_hop$hop ${lane}_repeater[expr {$hop - 1}]/Y ${lane}_repeater$hop/A
  }
  connect $block ${lane}_hop$count ${lane}_repeater[expr {$count - 1}]/Y ${lane}_capture/D
  foreach end {launch capture} {
    [[$block findInst ${lane}_$end] findITerm CLK] connect $clk
  }
  incr row $pitch
}

proc use_cell {cell} {
  foreach inst [get_cells -quiet lane*_repeater*] {
    replace_cell $inst $cell
  }
}

# ===========================================================================
# Timing
# ===========================================================================

create_clock -name clk -period 840 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl

# Worst path of a lane: clock pin to capture D, first repeater input to
# capture D, and the worst slew at a repeater input and at D
proc measure {lane count} {
  set path [lindex [find_timing_paths -path_delay max \
                      -from [get_pins ${lane}_launch/CLK] -to [get_pins ${lane}_capture/D]] 0]
  foreach point [get_property $path points] {
    set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
  }
  set total $arrival(${lane}_capture/D)
  set slew 0
  for {set hop 0} {$hop < $count} {incr hop} {
    set slew [expr {max($slew, [get_property [get_pins ${lane}_repeater$hop/A] slew_max])}]
  }
  return [list $total [expr {$total - $arrival(${lane}_repeater0/A)}] $slew \
            [get_property [get_pins ${lane}_capture/D] slew_max]]
}

# One line for each lane, with the 5% late net derate of the sign-off and
# without it
proc record {table prefix layer cell} {
  global derate spacings hops
  regexp {_(R|L|SL)$} $cell -> flavour
  set threshold   [dict get {R RVT L LVT SL SLVT} $flavour]
  set capacitance [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
  set_timing_derate -late $derate -net_delay
  foreach spacing $spacings count $hops {
    set derated($spacing) [measure lane$spacing $count]
  }
  unset_timing_derate
  foreach spacing $spacings count $hops {
    lassign $derated($spacing) total lane slew slew_d
    set plain  [lindex [measure lane$spacing $count] 1]
    set length [expr {$count * $spacing}]
    puts $table [format "%s%s\t%s\t%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.4f\t%.4f\t%.1f\t%.1f\t%.3f" \
      $prefix $layer $cell $threshold $spacing $count $length $total $lane \
      [expr {$lane / $length}] [expr {$plain / $length}] $slew $slew_d $capacitance]
  }
}

set columns "layer\tcell\tvt\tspacing_um\thops\tlength_um\tclock_to_d_ps\tlane_ps\tps_per_um\tps_per_um_underated\trepeater_slew_ps\td_slew_ps\trepeater_cap_ff"
set d_cap [get_property [lindex [get_lib_pins */$flop/D] 0] capacitance]
utl::info FLW 940 "capture pin $flop/D [format %.3f $d_cap] fF"

# One layer for each session. set_wire_rc keeps every layer it is given in
# a list, and the placement estimate then counts the via stack up to the
# lowest of them, so M6 timed after M4 came out 0.005 ps/um fast.
set_wire_rc -layer $layer

# ===========================================================================
# Placement parasitics, every cell
# ===========================================================================

if {$step eq "place"} {
  set table [open $work/placement_$layer.tsv w]
  puts $table $columns
  foreach cell $::env(LANE_CELLS) {
    use_cell $cell
    estimate_parasitics -placement
    record $table "" $layer $cell
  }
  close $table
  utl::info FLW 941 "[llength $::env(LANE_CELLS)] cells, [llength $spacings] spacings timed on $layer"
  exit
}

# ===========================================================================
# Routed lanes of one layer
# ===========================================================================

# Without LANE_CELL the lanes take the fastest cell of the placement sweep
# on this layer whose repeater inputs stay within the slew limit.
set cell $::env(LANE_CELL)
if {$cell eq ""} {
  set best 1e9
  set sweep [open $work/placement_$layer.tsv]
  gets $sweep
  while {[gets $sweep line] >= 0} {
    lassign [split $line \t] - row_cell - - - - - - per_um - slew
    if {$slew <= $::env(LANE_SLEW_LIMIT) && $per_um < $best} {
      set best $per_um
      set cell $row_cell
    }
  }
  close $sweep
}
utl::info FLW 942 "lanes on $layer with $cell"
use_cell $cell

estimate_parasitics -placement
set table [open $work/route_${layer}.tsv w]
puts $table "parasitics\t$columns"
record $table "placement\t" $layer $cell
report_net -digits 3 lane[lindex $spacings 0]_hop1

# Routing
# The clock is ideal and stays unrouted. The other horizontal layers get
# no global-route capacity, so that the lanes run on the chosen one and
# turn on M3 or M5 only at their pins.
$clk setSpecial
set_routing_layers -signal M2-M7
foreach other {M2 M4 M6} {
  if {$other ne $layer} {
    set_global_routing_layer_adjustment $other 1.0
  }
}
global_route -verbose
estimate_parasitics -global_routing
record $table "global route\t" $layer $cell

detailed_route -verbose 1
report_wire_length -summary -detailed_route
write_db $work/route_${layer}.odb

# Extraction, first of the lanes alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $work/route_${layer}_alone.spef
read_spef $work/route_${layer}_alone.spef
record $table "extracted, alone\t" $layer $cell
report_net -digits 3 lane[lindex $spacings 0]_hop1

# Then with a grounded wire of minimum width on the track on either side
# of every routed lane wire, as beside its neighbours in a full spine. The
# wires are laid after routing and serve the extraction only.
set metal  [[[ord::get_db] getTech] findLayer $layer]
set track_step [lindex [[$block findTrackGrid $metal] getGridPatternY 0] 2]
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
set shield [odb::dbSWire_create $ground ROUTED]
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
set length 0
foreach net [$block getNets] {
  if {![string match lane*_hop* [$net getName]] || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      foreach side {-1 1} {
        odb::dbSBox_create $shield $metal [$shape xMin] [expr {[$shape yMin] + $side * $track_step}] \
          [$shape xMax] [expr {[$shape yMax] + $side * $track_step}] STRIPE
      }
      incr length [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
}
utl::info FLW 943 "[format %.1f [ord::dbu_to_microns $length]] um of $layer lane wire shielded"

extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $work/route_${layer}_shielded.spef
read_spef $work/route_${layer}_shielded.spef
record $table "extracted, shielded\t" $layer $cell
report_net -digits 3 lane[lindex $spacings 0]_hop1
close $table
