# ---------------------------------------------------------------------------
# buffers_removed.tcl : slice floorplan without its buffers
# ---------------------------------------------------------------------------

# Applied by check_levels.tcl through CHECK_EDIT to slice_floorplan: the
# utilisation check must fail, since the buffers are about two points of the
# core area.
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
