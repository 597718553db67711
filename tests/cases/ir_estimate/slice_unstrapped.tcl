# ---------------------------------------------------------------------------
# slice_unstrapped.tcl : every M7 strap over u_slice3 removed
# ---------------------------------------------------------------------------

# Applied by ir_estimate.py through IR_EDIT: the slice's M6 pins then reach
# no strap, and the estimate must stop on the unconnected grid.
set slice [[$block findInst u_slice3] getBBox]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box xMax] > [$slice xMin] && [$box xMin] < [$slice xMax]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
