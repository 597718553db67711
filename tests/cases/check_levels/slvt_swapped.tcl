# ---------------------------------------------------------------------------
# slvt_swapped.tcl : every standard cell swapped to its SLVT twin
# ---------------------------------------------------------------------------

# Applied by check_levels.tcl through CHECK_EDIT to slice_final: the
# threshold-voltage check must fail, since all logic is then SLVT.
set db [[$block getChip] getDb]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
