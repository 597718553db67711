# ---------------------------------------------------------------------------
# floorplan.tcl : slice row, spine rows and payload pins
# ---------------------------------------------------------------------------

source $::env(QPC_ROOT)/flow/common/util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

source $::env(QPC_ROOT)/flow/common/scan_swap.tcl

# ---------------------------------------------------------------------------
# Slices, west to east by instance number
# ---------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
    lappend slices [list $number $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
  utl::error FLW 901 "expected 8 slices, found [llength $slices]"
}

# Slices go on a grid common to every routing layer's tracks, so that the
# pins of a slice sit on the tracks of the top and payload wires run straight
proc track_grid {layers} {
  set grid 1
  foreach name $layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set pitch [$layer getPitch]
    set a $grid
    set b $pitch
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set grid [expr {$grid * $pitch / $a}]
  }
  return $grid
}
set grid_x [track_grid {M1 M3 M5 M7}]
set grid_y [track_grid {M4 M6}]

set master    [[lindex $slices 0] getMaster]
set slice_w   [$master getWidth]
set slice_h   [$master getHeight]
set pitch     [expr {($slice_w + round($::env(SLICE_CHANNEL) * $dbu)) / $grid_x * $grid_x}]
set row_w     [expr {8 * $slice_w + 7 * ($pitch - $slice_w)}]
set spine_top [expr {[$core yMin] + round($::env(SPINE_HEIGHT) * $dbu)}]
set spine_top [expr {($spine_top + $grid_y - 1) / $grid_y * $grid_y}]

# Centre the row on the die, with the spine below it
set x [expr {([$die xMin] + [$die xMax] - $row_w) / 2}]
set x [expr {$x - $x % $grid_x}]
if {$x < [$core xMin] || $spine_top + $slice_h > [$core yMax]} {
  utl::error FLW 902 "slice row of [dbu_to_um $row_w] x [dbu_to_um $slice_h] um does not fit the core"
}

# Every slice is unmirrored so that its payload pins face the next slice
foreach inst $slices {
  $inst setOrient R0
  $inst setLocation $x $spine_top
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] at [dbu_to_um $x] [dbu_to_um $spine_top]"
  set x [expr {$x + $pitch}]
}

# ---------------------------------------------------------------------------
# Fence at the middle of the spine
# ---------------------------------------------------------------------------

# The return registers and the fill arbiter collect from all eight slices, so
# their registers are fenced at the middle, where each half chain spans at
# most half the row. The fence leaves room below for the fill link's port
# buffers and above for the request buses, which pass it under the slices.
# Its edges follow the rows and sites, so that no cell straddles them.
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half   [expr {round($::env(MIDDLE_FENCE_WIDTH) * $dbu / 2) / $site_w * $site_w}]
set west   [expr {[$core xMin] + ($middle - $half - [$core xMin]) / $site_w * $site_w}]
# The fences end where the tap bands begin. Rounded on their own, the two
# overlapped by a row once the spine grew from 128.52 um, and the
# legaliser's region check failed on the tap cells of that row.
set band     [expr {round($::env(TAP_BAND_HEIGHT) * $dbu) / $row_h * $row_h}]
set band_top [expr {[$core yMin] + ($spine_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu) - [$core yMin]) / $row_h * $row_h}]
set low      [expr {[$core yMin] + (10 * $dbu + $row_h - 1) / $row_h * $row_h}]
set high     [expr {$band_top - $band}]
proc fence {name type box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 904 "$members cells in $name"
}

fence spine_middle EXCLUSIVE [list $west $low [expr {$west + 2 * $half}] $high] $::env(MIDDLE_FENCE_CELLS)

# The receive engine's port delay is 80 ps longer than the transmit
# engine's, so its request queue stands east of the middle. Its cycle-0 leg
# from the east port then gets the margin back, and its broadcast to the
# west end stays under 0.8 mm.
set queue_half [expr {round(30 * $dbu) / $site_w * $site_w}]
set queue_x    [expr {$middle + round($::env(RECEIVE_QUEUE_OFFSET) * $dbu)}]
set queue_x    [expr {[$core xMin] + ($queue_x - $queue_half - [$core xMin]) / $site_w * $site_w}]
fence receive_queue EXCLUSIVE [list $queue_x $low [expr {$queue_x + 2 * $queue_half}] $high] $::env(RECEIVE_QUEUE_CELLS)

# Each engine's ingress, reorder buffer and near-half return register stand
# at its end of the spine, beside its ports. Placed freely they drifted
# towards the middle, and the port valid reached the reorder buffer's count
# 1.2 ns after the edge. Port buffers and the buses to the middle pass
# through these bands, so they admit other cells.
set end_w [expr {round($::env(END_FENCE_WIDTH) * $dbu) / $site_w * $site_w}]
fence west_end INCLUSIVE [list [$core xMin] $low [expr {[$core xMin] + $end_w}] $high] $::env(WEST_END_CELLS)
fence east_end INCLUSIVE [list [expr {[$core xMax] - $end_w}] $low [$core xMax] $high] $::env(EAST_END_CELLS)

# Each half row's two return arbiters stand at the centre of their half,
# where the longest announce and grant legs are a quarter of the row. Placed
# by wire length, the arbiters' own cells spread along the spine, and the
# copy of the reorder-buffer head reached the pick logic over 400 um of lane
# (T15a).
set arbiter_half [expr {round($::env(ARBITER_FENCE_WIDTH) * $dbu / 2) / $site_w * $site_w}]
foreach {name quarter patterns} [list west_arbiters 1 $::env(WEST_ARBITER_CELLS) \
                                      east_arbiters 3 $::env(EAST_ARBITER_CELLS)] {
  set centre [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * $quarter / 4}]
  set x [expr {[$core xMin] + ($centre - $arbiter_half - [$core xMin]) / $site_w * $site_w}]
  fence $name INCLUSIVE [list $x $low [expr {$x + 2 * $arbiter_half}] $high] $patterns
}

# The far arbiter of each engine takes the reorder-buffer head through two
# registers. Its first stage stays out of the fence, so that the placer sets
# it between the engine's end and the arbiter, and each stage crosses about
# half of the 1.1 mm (T15c).
foreach name {west_arbiters east_arbiters} {
  set group [$block findGroup $name]
  set left 0
  foreach inst [$group getInsts] {
    if {[regexp $::env(ARBITER_FENCE_EXCLUDE) [$inst getName]]} {
      $group removeInst $inst
      incr left
    }
  }
  utl::info FLW 907 "$left head-copy registers left out of $name"
}

# The patterns name the registers of the reorder buffer, the ingress and
# the return register, but synthesis gives their gates generic names. Left
# out, the entry and output multiplexers of the reorder buffer spread east
# of the band, and about 4,000 of T12's global-route wires crossed the
# band's inner edge between them and their registers. Each gate whose loads
# all lie in an end band joins that band, until no more do.
proc loads_in {inst group} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[$load getInst] getGroup] ne $group} { return 0 }
      incr count
    }
  }
  return $count
}
foreach name {west_end east_end west_arbiters east_arbiters} {
  set group [$block findGroup $name]
  set joined 0
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]
          || [$master getType] ne "CORE"} continue
      if {[loads_in $inst $group]} {
        $group addInst $inst
        incr added
      }
    }
    incr joined $added
  }
  utl::info FLW 906 "$joined gates joined $name"
}

# ---------------------------------------------------------------------------
# Taps under their slices
# ---------------------------------------------------------------------------

# Each tap takes the responses and fill message from its slice's lower edge
# and passes the return and message chains on to the next tap. Held in a
# band right below its slice, the chains pass each point of the spine once.
# The band admits other cells too, since the request buses reach the same
# pins.
# Neighbouring bands meet in the middle of each channel, and the end bands
# reach the core's edges, so that the legaliser finds a legal site for
# every tap cell.
set gap    [expr {($pitch - $slice_w) / 2 / $site_w * $site_w}]
set number 0
foreach inst $slices {
  lassign [$inst getLocation] slice_x
  set west [expr {$number == 0 ? [$core xMin] : $slice_x - $gap}]
  set east [expr {$number == 7 ? [$core xMax] : $slice_x + $slice_w + $gap}]
  set box  [list $west [expr {$band_top - $band}] $east $band_top]
  fence tap$number INCLUSIVE $box [list u_tap$number/* u_tap$number.*]
  incr number
}

# ---------------------------------------------------------------------------
# Standard-cell rows in the spine and the end strips
# ---------------------------------------------------------------------------

# The rows stop one macro halo below the slice row across the whole width.
# Cut only under the slices, they left short pieces in the gaps between
# slices whose rails no strap reaches (PDN-0179). Above that line, rows
# remain only in the strips between the die's ends and the end slices, for
# the payload port buffers. Placed in the spine, those buffers took every
# payload bit down the end strips and back up to the slice row, 2,176 wires
# in 8 um of vertical tracks at each end.
set row_limit  [expr {$spine_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set halo_x     [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set strip_west [expr {[lindex [[lindex $slices 0] getLocation] 0] - $halo_x}]
set strip_east [expr {[lindex [[lindex $slices end] getLocation] 0] + $slice_w + $halo_x}]
set strip_rows 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_site [$row getSite]
  if {$row_y + [$row_site getHeight] <= $row_limit} continue
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($strip_west - $row_x) / $spacing}]
  set east_x     [expr {$row_x + (($strip_east - $row_x + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {$sites - ($east_x - $row_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    incr strip_rows
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    incr strip_rows
  }
}
utl::info FLW 905 "$strip_rows rows in the end strips"

# ---------------------------------------------------------------------------
# Payload pins level with the end slices
# ---------------------------------------------------------------------------

# Each pl_in bit enters at the height and on the layer of the west slice's
# pin, and each pl_out bit leaves level with the east slice's pin.
proc place_level_pins {inst pattern edge_x} {
  set inst_y [lindex [$inst getLocation] 1]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match $pattern $name]} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set y [expr {$inst_y + ([$shape yMin] + [$shape yMax]) / 2}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
      -location [list [dbu_to_um $edge_x] [dbu_to_um $y]] \
      -pin_size [list 0.4 [dbu_to_um [expr {[$shape yMax] - [$shape yMin]}]]] \
      -force_to_die_boundary
  }
}

place_level_pins [lindex $slices 0] pl_in_* [$die xMin]
place_level_pins [lindex $slices end] pl_out_* [$die xMax]
