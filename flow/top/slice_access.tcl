# ---------------------------------------------------------------------------
# slice_access.tcl : slice obstructions opened at the edge pins
# ---------------------------------------------------------------------------

# write_abstract_lef covers each occupied layer of the slice with one block,
# which also covers the signal pins on the slice's edges, so the router
# finds no access point (DRT-0073). The block is redrawn as a core and a
# ring along the edges, and the ring leaves a notch at each pin, as wide as
# the pin plus a spacing on each side and as deep as the ring.

set ::slice_access_ring    0.3
set ::slice_access_spacing 0.1

# Intervals {low high} of a strip minus the sorted, merged notches
proc strip_gaps {low high notches} {
  set gaps {}
  set start $low
  foreach notch [lsort -real -index 0 $notches] {
    lassign $notch from to
    if {$from > $start} { lappend gaps [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start} { lappend gaps [list $start $high] }
  return $gaps
}

# Rectangles that replace one obstruction block {x1 y1 x2 y2} on a layer,
# for a macro of width x height and its signal pin shapes {x1 y1 x2 y2} on
# that layer
proc access_rects {block width height pins} {
  lassign $block x1 y1 x2 y2
  set ring $::slice_access_ring
  set space $::slice_access_spacing
  set edges {bottom {} top {} left {} right {}}
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$py1 <= 0.001} { dict lappend edges bottom [list [expr {$px1 - $space}] [expr {$px2 + $space}]] }
    if {$py2 >= $height - 0.001} { dict lappend edges top [list [expr {$px1 - $space}] [expr {$px2 + $space}]] }
    if {$px1 <= 0.001} { dict lappend edges left [list [expr {$py1 - $space}] [expr {$py2 + $space}]] }
    if {$px2 >= $width - 0.001} { dict lappend edges right [list [expr {$py1 - $space}] [expr {$py2 + $space}]] }
  }
  set rects [list [list [expr {$x1 + $ring}] [expr {$y1 + $ring}] [expr {$x2 - $ring}] [expr {$y2 - $ring}]]]
  foreach gap [strip_gaps $x1 $x2 [dict get $edges bottom]] {
    lappend rects [list {*}[lindex $gap 0] $y1 [lindex $gap 1] [expr {$y1 + $ring}]]
  }
  foreach gap [strip_gaps $x1 $x2 [dict get $edges top]] {
    lappend rects [list [lindex $gap 0] [expr {$y2 - $ring}] [lindex $gap 1] $y2]
  }
  foreach gap [strip_gaps [expr {$y1 + $ring}] [expr {$y2 - $ring}] [dict get $edges left]] {
    lappend rects [list $x1 [lindex $gap 0] [expr {$x1 + $ring}] [lindex $gap 1]]
  }
  foreach gap [strip_gaps [expr {$y1 + $ring}] [expr {$y2 - $ring}] [dict get $edges right]] {
    lappend rects [list [expr {$x2 - $ring}] [lindex $gap 0] $x2 [lindex $gap 1]]
  }
  return $rects
}

# Rewrites the OBS section of a one-macro abstract LEF in place
proc open_slice_access {lef_file} {
  set in [open $lef_file]
  set lines [split [read $in] \n]
  close $in

  # Size and signal pin shapes by layer
  set pins {}
  set pin_use ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
    if {[regexp {^\s*PIN\s} $line]} { set pin_use SIGNAL }
    if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} { set pin_use $use }
    if {[regexp {^\s*OBS\s*$} $line]} break
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$pin_use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      dict lappend pins $layer [list $a $b $c $d]
    }
  }

  # New OBS section
  set out {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend out $line
      continue
    }
    if {$in_obs && [dict exists $pins $layer] &&
        [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      foreach rect [access_rects [list $a $b $c $d] $width $height [dict get $pins $layer]] {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    lappend out $line
  }

  set file [open $lef_file w]
  puts -nonewline $file [join $out \n]
  close $file
}

# Replaces a database master by the one in an abstract LEF. The database
# cannot drop a master's obstructions, so the instances move to a copy of
# the new master under another name, the old master and its library go, and
# the LEF is read again under the master's own name.
proc reload_master {name lef_file} {
  set db [ord::get_db]
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend insts $inst }
  }

  set in [open $lef_file]
  set text [read $in]
  close $in
  set swap_name ${name}_swap
  set swap_lef [file rootname $lef_file]_swap.lef
  set out [open $swap_lef w]
  puts -nonewline $out [regsub -all "(MACRO|FOREIGN|END) $name\\M" $text "\\1 $swap_name"]
  close $out

  read_lef $swap_lef
  set swap [$db findMaster $swap_name]
  foreach inst $insts { $inst swapMaster $swap }
  set old [$db findMaster $name]
  set old_lib [$old getLib]
  odb::dbMaster_destroy $old
  if {![llength [$old_lib getMasters]]} { odb::dbLib_destroy $old_lib }

  read_lef $lef_file
  set new [$db findMaster $name]
  foreach inst $insts { $inst swapMaster $new }
  set swap_lib [$swap getLib]
  odb::dbMaster_destroy $swap
  if {![llength [$swap_lib getMasters]]} { odb::dbLib_destroy $swap_lib }
  file delete $swap_lef
  utl::info FLW 973 "$name reloaded from [file tail $lef_file] for [llength $insts] instances"
}
