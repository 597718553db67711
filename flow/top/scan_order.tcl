# ---------------------------------------------------------------------------
# scan_order.tcl : scan chains regrouped by clock gate
# ---------------------------------------------------------------------------

# The chains from placement follow the flops' locations, so that neighbours
# on a chain often hang on different clock gates. Every such hop is a hold
# path between two branches of the tree, and 4,800 of them missed hold by
# up to 100 ps at the fast corner. Each chain keeps its flops and its ends,
# and is threaded again branch by branch, in the placement order within a
# branch, before the tree is built. A gated branch goes in where the chain
# first reaches one of its flops, and the free flops keep their places.
# Appended one after another, the branches left hops across the die, and
# one of 1.4 mm into the east return register missed setup by 309 ps and
# held setup repair for its whole run (T7).

source $::env(QPC_ROOT)/flow/common/util.tcl

set block [ord::get_db_block]

# Clock gate that drives a flop, or "free"
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# First chain stage behind a net, through buffers: a scan input, the slice's
# scan input or the input of a port's output buffer. Buffers passed on the
# way go into the list named by passed.
proc chain_sink {net passed_name} {
  upvar $passed_name passed
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
          return $iterm
        }
        lappend passed $inst
        lappend nets $output
      }
    }
  }
  return ""
}

set passed {}
set regrouped 0
set east_slice [find_macro u_slice7]
for {set chain 0} {$chain < 9} {incr chain} {
  if {$chain < 8} {
    set net [[$east_slice findITerm "scan_out\[$chain\]"] getNet]
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  set first [chain_sink $net passed]
  set head [$first getNet]
  set flops {}
  set tail $first
  while {$tail ne "" && [[$tail getMTerm] getName] eq "SI"} {
    lappend flops [$tail getInst]
    set tail [chain_sink [[[$tail getInst] findITerm QN] getNet] passed]
  }

  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_gate $flop] $flop
  }
  set order {}
  set placed {}
  foreach flop $flops {
    set gate [clock_gate $flop]
    if {$gate eq "free"} {
      lappend order $flop
    } elseif {![dict exists $placed $gate]} {
      lappend order {*}[dict get $groups $gate]
      dict set placed $gate 1
    }
  }

  # Thread the flops again, then the chain's end
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if {$tail eq ""} {
    set tail [lindex [[[[lindex $flops end] findITerm QN] getNet] getBTerms] 0]
  }
  $tail disconnect
  $tail connect $previous
  incr regrouped [llength $flops]
  utl::info FLW 961 "scan chain $chain: [llength $flops] flops on [dict size $groups] clock branches"
}

# Buffers that drove the old chain hops and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst $passed {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set passed [lsearch -all -inline -not -exact $passed $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
    incr removed
    set again 1
    break
  }
}
utl::info FLW 962 "$regrouped flops regrouped, $removed idle chain buffers removed"
