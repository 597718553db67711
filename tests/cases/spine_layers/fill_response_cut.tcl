# ---------------------------------------------------------------------------
# fill_response_cut.tcl : fill response pins of every slice left open
# ---------------------------------------------------------------------------

# Applied by spine_layers.tcl through SPINE_EDIT: with no slice pin behind
# it, the fill response bus matches no net and the report must fail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match fl_rsp_* [[$iterm getMTerm] getName]]} {
      $iterm disconnect
    }
  }
}
