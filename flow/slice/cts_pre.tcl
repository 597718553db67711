# ---------------------------------------------------------------------------
# cts_pre.tcl : register-file clocks held off the register tree
# ---------------------------------------------------------------------------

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
