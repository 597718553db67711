# ---------------------------------------------------------------------------
# resize.tcl : spine repeaters at a set spacing
# ---------------------------------------------------------------------------

# repair_design buffers every long wire at its delay-optimal spacing, about
# 90 um on the top's wire estimate, whatever the slack. The spine nets are
# strung with repeaters here instead, every REPEATER_SPACING um along the
# row, which costs a few percent of their wire delay. repair_design then
# mends what is left over: slew at weak drivers and the wide nets.
source $::env(QPC_ROOT)/flow/common/util.tcl

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block   [ord::get_db_block]
set spacing [um_to_dbu $::env(REPEATER_SPACING)]
set cell    $::env(REPEATER_CELL)

# ===========================================================================
# Port buffers at their pins
# ===========================================================================

# The placer pulls each port buffer towards its logic, which left up to
# 600 um of unbuffered wire between a buffer and its pin (477 ps at the
# ready ports). Each one is moved to its pin, so that the long wire lies
# behind the buffer, where the repeaters below reach it.
# The payload buffers go to the rows of the end strips, level with their
# pins and with the end slices' payload pins.
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), $rows_top - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 930 "$moved port buffers moved to their pins"

# Output registers beside their port buffers
# A reorder-buffer register placed by wire length among its select logic
# drove 485 ps of wire to its port, 94 ps too late at the output budget
# (T12). The register behind each output buffer, through at most two
# single-load inverters or buffers, is moved next to the buffer with those
# cells, so that the long wires lie ahead of the register.
set beside 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^output[0-9]+$} [[$driver getInst] getName]]} continue
  set port_buffer [$driver getInst]
  lassign [$port_buffer getLocation] x y
  set path {}
  set input [$port_buffer findITerm A]
  for {set depth 0} {$depth < 3} {incr depth} {
    set net [$input getNet]
    if {$net eq "NULL"} break
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} break
    if {[$master isSequential]} {
      foreach moved_inst [linsert $path 0 $inst] { $moved_inst setLocation $x $y }
      incr beside
      break
    }
    if {![regexp {^(BUF|INV)} [$master getName]] || [llength [$net getITerms]] != 2} break
    lappend path $inst
    set input [$inst findITerm A]
  }
}
utl::info FLW 937 "$beside output registers moved beside their port buffers"

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Farthest load from x along the row, in the given direction
proc reach {x loads direction} {
  set reach 0
  foreach load $loads {
    set reach [expr {max($reach, ([lindex $load 0] - $x) * $direction)}]
  }
  return $reach
}

# Strongest of the x2 to x4 twins of a single-drive logic cell
# The strongest drive of a combinational cell, for a tap's own fanout
proc strongest {master} {
  if {[$master isSequential] || ![regexp {^(.+)x[0-9p]+_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} {
    return ""
  }
  foreach drive {6 5 4} {
    set twin [[ord::get_db] findMaster ${base}x${drive}_$flavour]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc stronger {master} {
  if {[$master isSequential] || ![regexp {^(.+)x1_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} {
    return ""
  }
  foreach drive {4 3 2} {
    set twin [[ord::get_db] findMaster ${base}x${drive}_$flavour]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# Repeaters from the source at x towards the loads, which all lie on one
# side of it, along the lane at height y. Loads further than the spacing
# move behind a new repeater, which then takes the place of the source.
proc string_repeaters {x y loads direction spacing cell} {
  set count 0
  if {[reach $x $loads $direction] <= $spacing} {
    return 0
  }
  while 1 {
    set far {}
    foreach load $loads {
      lassign $load load_x load_y pin
      if {($load_x - $x) * $direction > $spacing} {
        lappend far $load
      }
    }
    if {![llength $far]} break
    set x [expr {$x + $direction * $spacing}]
    insert_buffer -buffer_cell $cell -load_pins [lmap load $far {lindex $load 2}] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] \
      -buffer_name spine_repeater -net_name spine_net
    set loads $far
    incr count
  }
  return $count
}

# Drop buffer at the lane below each slice pin of a strung net
# The lane repeaters drove their 200 um of lane and the drops to two slice
# pins, 40 to 120 um up through the tap band each, and took 120 to 155 ps a
# stage (T7). Behind a drop buffer the lane sees one input pin. The last
# pin at each end of the lane keeps its drop, since no further stage waits
# on it.
proc drop_buffers {net x lane cell} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [lindex [pin_xy $iterm] 0] $iterm]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set west [lindex $pins 0 1]
  set east [lindex $pins end 1]
  set count 0
  foreach entry $pins {
    lassign $entry pin_x iterm
    if {($iterm eq $west && $pin_x < $x) || ($iterm eq $east && $pin_x >= $x)} continue
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [$iterm getName]] \
      -location [list [dbu_to_um $pin_x] [dbu_to_um $lane]] \
      -buffer_name spine_drop -net_name spine_drop_net
    incr count
  }
  return $count
}

# ===========================================================================
# Tap cells over their band
# ===========================================================================

# Each tap passes about 800 chain wires on to its neighbour, one for each
# bit of the return and message chains. Placed by wire length, the tap's
# cells lay in a strip along the slice's pins, and the chains between taps
# took all of its horizontal tracks. Each cell keeps its x and is given a
# height over the whole band, spread by the golden ratio over the cells in
# x order, so that neighbouring bits take different tracks and a bit's
# stages in successive taps stand at about one height.
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
foreach region [$block getRegions] {
  if {![string match tap* [$region getName]]} continue
  set box   [lindex [$region getBoundaries] 0]
  set cells {}
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    lappend cells [list [lindex [$inst getLocation] 0] $inst]
  }
  set rows [expr {([$box yMax] - [$box yMin]) / $row_h}]
  set rank 0
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry x inst
    set row [expr {int(fmod($rank * 0.6180339887, 1.0) * $rows)}]
    $inst setLocation $x [expr {[$box yMin] + $row * $row_h}]
    incr rank
  }
  utl::info FLW 934 "$rank cells spread over [$region getName]"
}

# ===========================================================================
# Spine nets
# ===========================================================================

# Every strung net gets a lane, a height in the spine below the tap bands,
# and its repeaters stand on it. Strung towards their loads, the repeaters
# of all buses ended up along the slices' lower edge, where the first
# global route found four times the horizontal capacity in demand. The
# lanes are spread by the golden ratio over the nets in database order.
set band_low [[$block getCoreArea] yMax]
foreach region [$block getRegions] {
  if {[string match tap* [$region getName]]} {
    set band_low [expr {min($band_low, [[lindex [$region getBoundaries] 0] yMin])}]
  }
}
set lane_low  [expr {[$core yMin] + [um_to_dbu $::env(LANE_MARGIN)]}]
set lane_high [expr {$band_low - [um_to_dbu $::env(LANE_MARGIN)]}]
set lane_fraction 0.0

set drop_cell    $::env(DROP_CELL)
set chain_length [um_to_dbu $::env(CHAIN_LANE_LENGTH)]
set inserted 0
set upsized 0
set drops 0
set nets 0
set control 0

# Bits of each bus, by net name
set bus_width {}
foreach net [$block getNets] {
  regsub {\\?\[[0-9]+\\?\]$} [$net getName] {} base
  dict incr bus_width $base
}
set wide {}
set chains {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [lsearch -nocase [lmap load $loads {[$load getMTerm] getName}] clk] >= 0} continue
  if {[llength $loads] > 64} {
    lappend wide [sta::find_pin [$driver getName]]
    continue
  }
  lassign [pin_xy $driver] x y
  set span 0
  foreach load $loads {
    set span [expr {max($span, abs([lindex [pin_xy $load] 0] - $x))}]
  }
  if {[regexp {^u_tap[0-9]/} [[$driver getInst] getName] tap]} {
    set outside [expr {[llength $loads] <= 2}]
    foreach load $loads {
      if {[string match $tap* [[$load getInst] getName]]} { set outside 0 }
    }
    if {$outside && $span > $chain_length} {
      lappend chains $net
      continue
    }
  }
  if {$span <= $spacing} continue

  # A tap's own fanout, such as its grant to every bit of the chain and to
  # its slice, stays in the tap band. Strung on a lane, each of its loads
  # went down and back up. Its gate takes the strongest drive: the reset
  # AND of a pick, left at AND2x2, drove nine grant copies across the tap
  # at 323.9 ps of slew (T19).
  set group [[$driver getInst] getGroup]
  if {$group ne "NULL" && [string match tap* [$group getName]]} {
    set inside 1
    foreach load $loads {
      set inst [$load getInst]
      if {[$inst getGroup] ne $group && ![[$inst getMaster] isBlock]} { set inside 0 }
    }
    if {$inside} {
      set twin [strongest [[$driver getInst] getMaster]]
      if {$twin ne ""} {
        [$driver getInst] swapMaster $twin
        incr upsized
      }
      continue
    }
  }

  # A single-drive cell at the head of a strung net gets a stronger twin.
  # The port buffers keep their BUFx2: swapped for the repeater cell, 314 of
  # them found no site at the die's edge (DPL-0036).
  set twin [stronger [[$driver getInst] getMaster]]
  if {$twin ne ""} {
    [$driver getInst] swapMaster $twin
    incr upsized
  }

  # A control net, one bit of a bus of at most CONTROL_BUS_WIDTH bits with
  # at most 16 loads, takes a lane near the mean height of its pins. The
  # announce, cancel and pick nets run between the slices, the arbiters'
  # cells at the top of their fences and the tap bands, and on lanes spread
  # over the whole spine they crossed it twice; those verticals took 170 and
  # 224 ps a stage on M3 and M5 at global route (T16).
  set lane_fraction [expr {fmod($lane_fraction + 0.6180339887, 1.0)}]
  regsub {\\?\[[0-9]+\\?\]$} [$net getName] {} base
  if {[dict get $bus_width $base] <= $::env(CONTROL_BUS_WIDTH) && [llength $loads] <= 16} {
    set height [lindex [pin_xy $driver] 1]
    foreach load $loads {
      set height [expr {$height + [lindex [pin_xy $load] 1]}]
    }
    set height [expr {$height / (1 + [llength $loads])}]
    set spread [um_to_dbu $::env(CONTROL_LANE_SPREAD)]
    set lane [expr {round($height + ($lane_fraction - 0.5) * $spread)}]
    set lane [expr {min(max($lane, $lane_low), $lane_high - round((1 - $lane_fraction) * $spread))}]
    incr control
  } else {
    set lane [expr {$lane_low + round($lane_fraction * ($lane_high - $lane_low))}]
  }
  incr drops [drop_buffers $net $x $lane $drop_cell]

  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list {*}[pin_xy $load] [sta::find_pin [$load getName]]]
    }
  }

  # A lane repeater below the driver takes the first hop. Left to the
  # driver, an INVx4 of a valid's decode drove a whole hop at 190 ps (T13f).
  insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {lindex $load 2}] \
    -location [list [dbu_to_um $x] [dbu_to_um $lane]] \
    -buffer_name spine_repeater -net_name spine_net
  set east {}
  set west {}
  foreach load $loads {
    if {[lindex $load 0] >= $x} { lappend east $load } else { lappend west $load }
  }
  incr nets
  incr inserted [expr {1 + [string_repeaters $x $lane $east 1 $spacing $cell] +
                           [string_repeaters $x $lane $west -1 $spacing $cell]}]
}
utl::info FLW 931 "$inserted repeaters on $nets nets, every $::env(REPEATER_SPACING) um"
utl::info FLW 932 "$upsized net drivers upsized"
utl::info FLW 935 "$drops drop buffers under slice pins"
utl::info FLW 941 "$control control nets on lanes near their pins"

# ===========================================================================
# Chains between taps
# ===========================================================================

# A chain stage drives the next tap's stage, 178 um away. Kept in the tap
# bands, the 800 chain bits took the band's tracks and most of them ran on
# M2 (T12). Taken down to lanes from the bands, each hop went down and back
# up, and a hop of 178 um took about 270 ps in four stages (T14a). The
# chain's own cells now leave their tap band and stand on the chain's
# lane, one lane for each chain of cells, so that a hop runs along its
# lane alone, from a lane repeater beside the driver through a repeater
# every spacing into the next stage.
array set ::chain_parent {}
proc chain_root {name} {
  while {$::chain_parent($name) ne $name} {
    set name $::chain_parent($name)
  }
  return $name
}
proc chain_join {first second} {
  foreach name [list $first $second] {
    if {![info exists ::chain_parent($name)]} { set ::chain_parent($name) $name }
  }
  set ::chain_parent([chain_root $first]) [chain_root $second]
}
proc is_chain_cell {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [string match tap* [$group getName]] && ![[$inst getMaster] isSequential]}]
}

foreach net $chains {
  set driver [[$net getFirstOutput] getInst]
  chain_join [$driver getName] [$driver getName]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_chain_cell [$load getInst]]} {
      chain_join [$driver getName] [[$load getInst] getName]
    }
  }
}

set chain_lanes {}
set moved 0
foreach name [lsort [array names ::chain_parent]] {
  set root [chain_root $name]
  if {![dict exists $chain_lanes $root]} {
    set lane_fraction [expr {fmod($lane_fraction + 0.6180339887, 1.0)}]
    dict set chain_lanes $root [expr {$lane_low + round($lane_fraction * ($lane_high - $lane_low))}]
  }
  set inst [$block findInst $name]
  [$inst getGroup] removeInst $inst
  $inst setLocation [lindex [$inst getLocation] 0] [dict get $chain_lanes $root]
  incr moved
}
utl::info FLW 939 "$moved chain cells on [dict size $chain_lanes] chain lanes"

set chain_cell $::env(CHAIN_CELL)
set chained 0
foreach net $chains {
  set driver [$net getFirstOutput]
  set twin [stronger [[$driver getInst] getMaster]]
  if {$twin ne ""} {
    [$driver getInst] swapMaster $twin
  }
  lassign [pin_xy $driver] x y
  set lane [dict get $chain_lanes [chain_root [[$driver getInst] getName]]]

  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list {*}[pin_xy $load] [sta::find_pin [$load getName]]]
    }
  }
  insert_buffer -buffer_cell $chain_cell -load_pins [lmap load $loads {lindex $load 2}] \
    -location [list [dbu_to_um $x] [dbu_to_um $lane]] \
    -buffer_name chain_repeater -net_name chain_net
  incr chained
  set east {}
  set west {}
  foreach load $loads {
    if {[lindex $load 0] >= $x} { lappend east $load } else { lappend west $load }
  }
  incr chained [expr {[string_repeaters $x $lane $east 1 $spacing $chain_cell] +
                      [string_repeaters $x $lane $west -1 $spacing $chain_cell]}]
}
utl::info FLW 936 "$chained buffers on [llength $chains] chain hops between taps"

# ===========================================================================
# Buffers under the slices' output pins
# ===========================================================================

# A slice output pin drove the whole drop from the spine's upper edge to
# its first load on a lane, up to 150 um and 26.7 fF, which the slice's
# port driver took 438 ps from the slice clock pin and 172 ps of slew for
# (T16, an announce tag into its return arbiter). Each slice output of a
# control net whose nearest load lies more than PIN_BUFFER_REACH um away
# gets a buffer in the top row of the tap bands under its pin, which then
# drives the drop. Only pins on the slice's lower edge count: in T17 the
# end slice's payload outputs on its east edge got buffers down at the
# tap band, and their detours over the slice's corner left 87,827 track
# units of overflow at global route.
set band_high [$core yMin]
foreach region [$block getRegions] {
  if {[string match tap* [$region getName]]} {
    set band_high [expr {max($band_high, [[lindex [$region getBoundaries] 0] yMax])}]
  }
}
set pin_y    [expr {$band_high - $row_h}]
set pin_cell $::env(PIN_BUFFER_CELL)
set reach    [um_to_dbu $::env(PIN_BUFFER_REACH)]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    regsub {\\?\[[0-9]+\\?\]$} [$net getName] {} base
    if {![dict exists $bus_width $base] || [dict get $bus_width $base] > $::env(CONTROL_BUS_WIDTH)} continue
    lassign [pin_xy $iterm] x y
    if {$y > [[$inst getBBox] yMin] + [um_to_dbu 1]} continue
    set loads {}
    set nearest -1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [pin_xy $load] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      lappend loads [sta::find_pin [$load getName]]
    }
    if {$nearest <= $reach} continue
    insert_buffer -buffer_cell $pin_cell -load_pins $loads \
      -location [list [dbu_to_um $x] [dbu_to_um $pin_y]] \
      -buffer_name slice_pin_buffer -net_name slice_pin_net
    incr buffered
  }
}
utl::info FLW 940 "$buffered slice outputs buffered under their pins"

# ===========================================================================
# Scan enable tree
# ===========================================================================

# Rebuffered as a wide net, the scan enable became a chain of buffers more
# than twelve deep, each driving about 55 pins spread along the spine, and
# 375 of T12's slew misses were scan-enable pins. It is built as a tree by
# location instead: one leaf buffer for each square of SCAN_ENABLE_PITCH um
# that holds scan flops, one branch buffer for each square of ten pitches
# over the leaves, and a trunk that repair_design strings.
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]

# A square with more than SCAN_ENABLE_FANOUT loads gets one buffer for each
# group of that many, taken in order along the row. In the middle of T28 a
# 40 um square held up to 226 scan flops, and the BUFx24 that the flow's
# repair put in front of them reached 1.02 ns of slew on the routed wires.
proc cluster_buffers {net pitch cell name} {
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set squares {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    dict lappend squares [list [expr {$x / $pitch}] [expr {$y / $pitch}]] [list $x $y [sta::find_pin [$iterm getName]]]
  }
  set count 0
  dict for {square loads} $squares {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  return $count
}

set pitch [um_to_dbu $::env(SCAN_ENABLE_PITCH)]
set leaves [cluster_buffers $enable_net $pitch BUFx4f_ASAP7_75t_L scan_enable_leaf]
set branches [cluster_buffers $enable_net [expr {10 * $pitch}] BUFx8_ASAP7_75t_L scan_enable_branch]
set wide [lsearch -all -inline -not -exact $wide [sta::find_pin [$enable_buffer getName]/Y]]
utl::info FLW 938 "scan enable tree: $leaves leaf and $branches branch buffers"

# Wide nets
# Buffered for slew alone, a register that selects a whole bus (the reorder
# buffers' head pointers, thousands of loads) gets a chain of 80 buffers and
# misses by 2.3 ns. These nets get the placer's timing-driven buffer trees.
foreach pin $wide {
  rsz::fully_rebuffer $pin
}
utl::info FLW 933 "[llength $wide] wide nets rebuffered"

# ===========================================================================
# Scan flops that drive a long net
# ===========================================================================

# SDF* cells are kept from the resizer, so that synthesis maps no scan
# flop, and the resizer therefore never upsizes one. A register of the
# middle's request queues drove its inverter 70 um away at the spine from
# an SDFHx1: 39.9 fF at global route, 516 ps of slew, 243 ps from clock to
# output and 151 ps in the inverter, the worst path of run T21 (-334.3 ps
# with the router's layer estimate). Each x1 scan flop whose output net
# spans more than FLOP_UPSIZE_REACH um (half-perimeter of its pins) takes
# its x4 twin, which has the same pins; detailed placement makes room.
set upsized [upsize_long_flops [um_to_dbu $::env(FLOP_UPSIZE_REACH)]]
utl::info FLW 983 "$upsized scan flops upsized to x4 for an output net over $::env(FLOP_UPSIZE_REACH) um"
