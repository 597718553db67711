# ---------------------------------------------------------------------------
# place.tcl : fence members for cells added by repair
# ---------------------------------------------------------------------------

# Repair buffers join no group, and the legaliser cannot push those that
# land inside the middle fence far enough out. Each one inside a fence joins
# it, since it serves the logic there.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 921 "$joined cells joined [$region getName]"
}
