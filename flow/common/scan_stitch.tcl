# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location after placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] util.tcl]

# The core is cut into SCAN_CHAIN_COUNT vertical strips of equal flop count.
# Chain k climbs the west half of strip k and comes back down its east half,
# in bands of four rows walked in alternate directions, so that it starts and
# ends at the foot of the strip, next to scan_in[k] and scan_out[k]. Each
# SDFH has only QN, so every stage inverts the shifted data.

# Net that feeds a port's loads, past an input buffer if there is one
proc port_load_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set block [ord::get_db_block]
set chains $::env(SCAN_CHAIN_COUNT)
set band [um_to_dbu 1.08]

# Scan flops, by their scan input
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < $chains} { error "scan_stitch: [llength $flops] scan flops for $chains chains" }

# Walk of one half strip: bands upwards (or downwards), alternate directions
proc walk {flops band upwards} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upwards} { set keys [lreverse $keys] }
  set order {}
  set eastwards 1
  foreach key $keys {
    set cells [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastwards} { set cells [lreverse $cells] }
    foreach flop $cells { lappend order [lindex $flop 2] }
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# Connects the pin that drives a port, ahead of its output buffer if it has
# one, to net. The old driver, a tie cell from the RTL's constant, is removed.
proc drive_port {bterm net} {
  set target $bterm
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $inst]} {
      set target [$inst findITerm A]
    }
  }
  set old_net [$target getNet]
  $target disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        set iterms {}
      }
    }
    if {[llength $iterms] == 0} { odb::dbNet_destroy $old_net }
  }
  $target connect $net
}

# Stitch
set per_chain [expr {double([llength $flops]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [walk [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                    [walk [lrange $strip $half end] $band 0]]

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set previous [port_load_net $scan_in]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port $scan_out $previous

  # A port that was tied in the RTL has no output buffer, so the last flop
  # would drive the pin and the wire to it. It gets one beside that flop.
  if {[$scan_out getNet] eq $previous} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    global_connect
  }
  puts "Scan chain $chain: [llength $order] flops"
}
