# ---------------------------------------------------------------------------
# clock_trunk.tcl : balanced clock trunk along the spine
# ---------------------------------------------------------------------------

# The stock tree builder saw the spine as one cluster and ran its first
# branch 300 um east of the middle, so the west end's leaf came 1,273 ps
# after the edge and the east return register at 768 ps (T5). The trunk is
# a binary tree along the row instead: from the middle, each level halves
# the distance to its children, so that every one of the leaves sits at the
# same wire length and buffer count from the root. Each leaf serves one
# sixteenth of the spine's width over its whole height, and the tree
# builder grows the local trees below the leaves and behind the clock
# gates.

source $::env(QPC_ROOT)/flow/common/util.tcl

# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set levels  $::env(CLOCK_TRUNK_LEVELS)
set width   [expr {[$core xMax] - [$core xMin]}]
set ::trunk_master  [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::trunk_spacing [um_to_dbu $::env(CLOCK_TRUNK_SPACING)]
set ::trunk_y       [expr {[$core yMin] + [um_to_dbu $::env(CLOCK_TRUNK_HEIGHT)]}]

# One trunk buffer at x, driven from the net given
proc trunk_buffer {name x driver_net} {
  set master $::trunk_master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $::trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver_net
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters from x_from to x_to at the set spacing, then the node buffer
proc trunk_edge {name x_from x_to driver_net} {
  set spacing $::trunk_spacing
  set length [expr {abs($x_to - $x_from)}]
  set steps  [expr {max(1, ($length + $spacing - 1) / $spacing)}]
  set net    $driver_net
  for {set step 1} {$step < $steps} {incr step} {
    set x   [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set net [trunk_buffer ${name}_repeater$step $x $net]
  }
  return [trunk_buffer $name $x_to $net]
}

# ===========================================================================
# Root
# ===========================================================================

# The clock port's net keeps only the root buffer. Its sinks move to the
# leaves below.
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set root   [trunk_buffer clk_trunk_root $middle $clock_net]

# ===========================================================================
# Levels
# ===========================================================================

# Node k of level l stands at the centre of the k-th of 2^l equal parts of
# the core's width, and the edges of one level are all equally long.
set nodes [list [list $middle $root]]
for {set level 1} {$level <= $levels} {incr level} {
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node x net
    set offset [expr {$width / (1 << ($level + 1))}]
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      lappend next [list $child_x [trunk_edge clk_trunk_${level}_$index $x $child_x $net]]
      incr index
    }
  }
  set nodes $next
}

# ===========================================================================
# Leaves
# ===========================================================================

# Each leaf node drives two buffers, one for the free registers and one for
# the clock gates over its part of the width, so that the branch balance in
# cts_post.tcl can delay the free registers without moving the gated ones.
set parts [llength $nodes]
set leaves {}
set index 0
foreach node $nodes {
  lassign $node x net
  lappend leaves [list [trunk_buffer clk_trunk_regs_$index $x $net] [trunk_buffer clk_trunk_gates_$index $x $net]]
  incr index
}

set counts [lrepeat $parts 0]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set part [expr {min($parts - 1, max(0, ($x - [$core xMin]) * $parts / $width))}]
  set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
  $iterm connect [lindex $leaves $part $gate]
  lset counts $part [expr {[lindex $counts $part] + 1}]
}
utl::info FLW 945 "clock trunk of $levels levels, [llength $sinks] sinks on $parts leaves: $counts"

# ===========================================================================
# Nets for the tree builder
# ===========================================================================

# Given a list of nets, the tree builder grows trees below those alone: the
# leaves, every clock gate's output and the APB clock's root.
set tree_nets {}
foreach pair $leaves {
  foreach net $pair { lappend tree_nets [$net getName] }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets pclk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 946 "[llength $tree_nets] nets for the tree builder"
