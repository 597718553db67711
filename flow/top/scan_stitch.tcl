# ---------------------------------------------------------------------------
# scan_stitch.tcl : top scan chains by clock domain and location
# ---------------------------------------------------------------------------

source $::env(QPC_ROOT)/flow/common/util.tcl

# The RTL threads chains 0 to 7 from scan_in through the slices, west to
# east, to scan_out. The top's clk flops go behind u_slice7, so that the
# slice inputs keep the RTL's connections and each chain ends on a top flop
# near the scan ports. Their path starts at the east end, runs west over
# the east half, out to the west end along the upper rows and back to the
# middle along the lower rows. Chain k takes every eighth flop of that path.
# Chain 8 holds the pclk flops alone. Each SDFH has only QN, so every stage
# inverts the shifted data.

set block  [ord::get_db_block]
set column [um_to_dbu 5.4]

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Net behind a port's input buffer, if it has one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Serpentine through columns, eastwards or westwards, so that neighbours on
# the path are close
proc serpentine {flops width eastwards} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 0] / $width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastwards} { set keys [lreverse $keys] }
  set order {}
  set upwards 1
  foreach key $keys {
    set cells [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upwards} { set cells [lreverse $cells] }
    foreach flop $cells { lappend order [lindex $flop 2] }
    set upwards [expr {!$upwards}]
  }
  return $order
}

# Threads order from the net head and returns the last stage's output net
proc thread {order head} {
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  switch [clock_root [$inst findITerm CLK]] {
    clk     { lappend core_flops [list $x $y $inst] }
    pclk    { lappend apb_flops [list $x $y $inst] }
    default { utl::error FLW 911 "[$inst getName] has no clock port" }
  }
}

# ---------------------------------------------------------------------------
# Chains 0 to 7, ahead of the slices
# ---------------------------------------------------------------------------

set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set east {}
set west {}
foreach flop $core_flops {
  if {[lindex $flop 0] >= $middle} {
    lappend east $flop
  } else {
    lappend west $flop
  }
}

set heights [lsort -integer [lmap flop $west {lindex $flop 1}]]
set split [lindex $heights [expr {[llength $heights] / 2}]]
set lower {}
set upper {}
foreach flop $west {
  if {[lindex $flop 1] < $split} {
    lappend lower $flop
  } else {
    lappend upper $flop
  }
}
set path [concat [serpentine $east $column 0] [serpentine $upper $column 0] \
                 [serpentine $lower $column 1]]

# The slice's scan output moves to a net of its own, and whatever it drove
# (the port, or its output buffer) moves to the last flop. The old net is
# removed, since it may carry the port's name.
set east_slice [find_macro u_slice7]
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  for {set index $chain} {$index < [llength $path]} {incr index 8} {
    lappend order [lindex $path $index]
  }
  set slice_output [$east_slice findITerm "scan_out\[$chain\]"]
  set old_net [$slice_output getNet]
  set link [odb::dbNet_create $block "slice_scan_out_$chain"]
  $slice_output disconnect
  $slice_output connect $link
  set last [thread $order $link]
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    $iterm connect $last
  }
  foreach bterm [$old_net getBTerms] {
    $bterm disconnect
    $bterm connect $last
  }
  odb::dbNet_destroy $old_net
  puts "Scan chain $chain: the slices, then [llength $order] top flops"
}

# ---------------------------------------------------------------------------
# Chain 8, pclk flops
# ---------------------------------------------------------------------------

set last [thread [serpentine $apb_flops $column 1] [port_net "scan_in\[8\]"]]

# scan_out[8] is tied low in the RTL, through an output buffer after placement
set target [$block findBTerm "scan_out\[8\]"]
foreach iterm [[$target getNet] getITerms] {
  if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
    set target [[$iterm getInst] findITerm A]
  }
}
set tie_net [$target getNet]
$target disconnect
foreach iterm [$tie_net getITerms] {
  if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
  odb::dbNet_destroy $tie_net
}
$target connect $last
puts "Scan chain 8: [llength $apb_flops] pclk flops"
