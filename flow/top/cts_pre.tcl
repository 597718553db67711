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
# Clock gates split by location
# ---------------------------------------------------------------------------

# A reorder-buffer entry's gate clocks 260 flops over the whole end band,
# and the tree builder put three levels behind it, so the gate's clock pin
# came 242 ps before its registers' and its enable missed by 235 ps (T7).
# Each gate is cloned once for every square of GATE_SPLIT_PITCH um that
# holds its flops, and each clone stands beside them. The clones share the
# gate's enable, test enable and clock.
source $::env(QPC_ROOT)/flow/common/util.tcl
set pitch  [um_to_dbu $::env(GATE_SPLIT_PITCH)]
set cloned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue

  set squares {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares [list [expr {$x / $pitch}] [expr {$y / $pitch}]] $iterm
  }
  if {[dict size $squares] < 2} continue

  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set index 0
  dict for {square iterms} $squares {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]

    # The gate itself keeps the flops of the first square
    if {$index == 0} {
      $inst setLocation $x $y
      incr index
      continue
    }
    set name "[$inst getName]_split$index"
    set clone [odb::dbInst_create $block $master $name]
    dict for {pin net} $inputs {
      if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr cloned
  }
}
utl::info FLW 943 "$cloned clock gate clones"

# ---------------------------------------------------------------------------
# Trunk along the spine
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/clock_trunk.tcl
