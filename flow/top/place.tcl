# ---------------------------------------------------------------------------
# place.tcl : fence members for cells added by repair
# ---------------------------------------------------------------------------

# Repair buffers join no group, and the legaliser cannot push those that
# land inside the middle fence far enough out. Each one inside a fence joins
# it, since it serves the logic there. The legaliser keeps every region to
# its group's members, inclusive ones too, so port buffers and repeaters in
# the end bands and tap bands join them in the same way.
# Repair buffers on the wires to the slices' pins land above the tap bands,
# where no row exists, and the legaliser cannot move them across a band of
# more than its 100 rows, so each tap band also takes the cells above it
# within the slice row's width. The end strips' rows lie outside it.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set row_west [[$block getCoreArea] xMax]
set row_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
  set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
}
# A band at the core's edge reaches on past the die's edge, where the port
# buffers and the repeaters beside them stand at their pins.
set core [$block getCoreArea]
set die  [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set beyond [expr {10 * $micron}]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    set top   [expr {[string match tap* [$region getName]] ? $core_top : [$box yMax]}]
    set left  [expr {[$box xMin] - [$core xMin] < $micron ? [$die xMin] - $beyond : [$box xMin]}]
    set right [expr {[$core xMax] - [$box xMax] < $micron ? [$die xMax] + $beyond : [$box xMax]}]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$y >= [$box yMax] && ($x < $row_west || $x > $row_east)} continue
      if {$x > $left && $x < $right && $y > [$box yMin] && $y < $top} {
        $group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 921 "$joined cells joined [$region getName]"
}

# Cells that global placement left outside their band are moved into it,
# so that the legaliser keeps them inside. The end bands take them at their
# nearest edge. In a tap band they come from above, along the slice's pins,
# and at its upper edge the first global route found 93 wires in a gcell
# row of 24 tracks, so they are spread over the band's height as the tap
# cells are in resize.tcl.
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "INCLUSIVE"} continue
  set box  [lindex [$region getBoundaries] 0]
  set rows [expr {([$box yMax] - [$box yMin]) / $row_h}]
  set tap  [string match tap* [$region getName]]
  set moved 0
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x_in [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y_in [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$x_in != $x || $y_in != $y} {
      if {$tap && $y_in != $y} {
        set row  [expr {int(fmod(($moved + 1) * 0.6180339887, 1.0) * $rows)}]
        set y_in [expr {[$box yMin] + $row * $row_h}]
      }
      $inst setLocation $x_in $y_in
      incr moved
    }
  }
  utl::info FLW 922 "$moved cells moved into [$region getName]"
}
