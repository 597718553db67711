# ---------------------------------------------------------------------------
# cts_pre.tcl : fence and scan order before the clock tree
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Middle fence
# ---------------------------------------------------------------------------

# The clock enters at the middle, so the tree's root and its delay buffers
# land in the middle fence, where the legaliser places no cell outside the
# fence's group, whatever the region type (DPL-0036). The fence has done its
# work in global placement, and the legaliser moves its members only a few
# sites from here on, so it is removed.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  utl::info FLW 941 "fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Scan chains by clock branch
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/scan_order.tcl
