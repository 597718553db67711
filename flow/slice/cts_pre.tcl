# ---------------------------------------------------------------------------
# cts_pre.tcl : macro clocks held off the tree, clock gates split
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

# The macro clock pins leave the clock net before the tree is built and are
# hung back on it afterwards at a chosen arrival (cts_post.tcl). Left on the
# net, the tree builder balances them on a macro tree of their own, which
# clocks them late against the registers and multiplies the hold repair on
# about 1,400 macro inputs.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      $iterm connect $macro_net
      incr moved
    }
  }
}
puts "cts_pre: $moved macro clock pins moved to macro_clock"

# Clock wires
# The tree is routed on M5, whose resistance is well below the platform's
# clock-wire default.
set_wire_rc -clock -layer M5

# ===========================================================================
# Clock gates split by location
# ===========================================================================

# A clock gate of a queue entry clocks a few hundred flops across the whole
# slice width, and the tree builder gave each one a subtree of three levels
# behind it. Its flops then arrived up to 86 ps after the mean at FF, which
# no delay on the inputs can cover without breaking their setup at SS. Each
# gate is therefore cloned once for every square of GATE_SPLIT_PITCH um that
# holds its flops, so that every gate sits beside its own flops and the tree
# reaches the gates at the leaf level. The clones share the gate's enable,
# test enable and clock.
set pitch [um_to_dbu $::env(GATE_SPLIT_PITCH)]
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
  set first 1
  foreach key [dict keys $squares] {
    set iterms [dict get $squares $key]
    if {$first} {
      # The gate itself keeps the flops of the first square
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      set first 0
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

    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $clone setPlacementStatus PLACED
    incr index
    incr cloned
  }
}
puts "cts_pre: $cloned clock gate clones added"

# ===========================================================================
# Gates that drive their flops directly
# ===========================================================================

# The tree builder gave every gated net a root and a leaf buffer, even the
# four to eight flops behind a write-buffer lane gate. The gate's clock then
# arrived about 100 ps ahead of the mean, and its enable lost that time
# (-98 ps in S9). A gated net of at most eight flops, one lane's byte,
# gets no tree, so that its gate drives the flops itself and is clocked
# nearer the leaves. Larger gated nets keep their trees. Such a gate is an
# ICGx2, because an ICGx1 left its flops up to 109 ps of clock slew at SS.
set direct 0
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { incr sinks }
  }
  if {$sinks > 8} continue
  $inst swapMaster $gate_master
  cts::set_skip_clock_nets $gated
  incr direct
}
puts "cts_pre: $direct clock gates drive their flops without a tree"
