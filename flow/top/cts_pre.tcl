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

# ---------------------------------------------------------------------------
# Slice clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder puts the slice pins on one tree with the clock gates and
# balances the registers against the slices' internal delay, which left
# the gated registers 320 ps before the free ones at the slow corner (T4).
# The slice pins wait on a net of their own, so that registers and gates
# share one tree, and are hung on it by cts_post.tcl.
set clock_net [$block findNet clk]
set slice_net [odb::dbNet_create $block slice_clock]
$slice_net setSigType CLOCK
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq $clock_net} {
    $iterm disconnect
    $iterm connect $slice_net
  }
}
utl::info FLW 942 "[llength [$slice_net getITerms]] slice clock pins off the tree"

# ---------------------------------------------------------------------------
# Trunk along the spine
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/clock_trunk.tcl
