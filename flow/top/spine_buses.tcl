# ---------------------------------------------------------------------------
# spine_buses.tcl : legs of the spine buses, found by their end names
# ---------------------------------------------------------------------------

# ===========================================================================
# Legs: a driver, its repeaters and buffers, and the loads behind them
# ===========================================================================

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Nets and end pins of the leg that a net starts, following buffers
proc leg {net} {
  set nets {}
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set next [expr {[is_buffer $inst] ? [output_net $inst] : "NULL"}]
      if {$next ne "NULL"} {
        lappend queue $next
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends $bterm }
    }
  }
  return [list $nets $ends]
}

proc end_name {term} {
  if {[string match *dbBTerm* $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a tap chain ends: the first register behind the chain's gates
array set chain_end {}
proc chain_end {inst} {
  global chain_end
  set name [$inst getName]
  if {[info exists chain_end($name)]} { return $chain_end($name) }
  set chain_end($name) ""
  set net [output_net $inst]
  if {$net eq "NULL"} { return "" }
  foreach term [lindex [leg $net] 1] {
    if {[string match *dbBTerm* $term]} continue
    set load [$term getInst]
    set master [$load getMaster]
    if {[$master isBlock]} continue
    set end [expr {[$master isSequential] ? [$load getName] : [chain_end $load]}]
    if {$end ne ""} {
      set chain_end($name) $end
      break
    }
  }
  return $chain_end($name)
}

# ===========================================================================
# Buses
# ===========================================================================

# Each bus is found by the names at the ends of its legs: the root (the
# leg's driver, or the input port behind its port buffer) and the loads.
set buses {
  port_to_queue      "engine port to its request queue"
  request_broadcast  "request queue to the slices"
  return_chain       "tap to tap and into the return registers"
  fill_message_chain "tap to tap and into the fill link"
  fill_response      "fill link to the slices"
  far_return_leg     "far half's return register to the reorder buffer"
  other_lane         "other nets strung along a lane"
}

proc classify {root ends} {
  set root_name [end_name $root]
  set loads [lmap term $ends {end_name $term}]
  if {[string match *dbBTerm* $root]} {
    if {[regexp {^(tx|rx)_req_} $root_name] && [lsearch -regexp $loads {^u_(tx|rx)_request_queue\.}] >= 0} {
      return port_to_queue
    }
    return ""
  }
  if {[lsearch -regexp $loads {^u_slice[0-7]/(tx|rx)_req_}] >= 0} {
    return request_broadcast
  }
  if {[lsearch -regexp $loads {^u_slice[0-7]/fl_rsp_}] >= 0} {
    return fill_response
  }
  if {[regexp {^u_(tx_east|rx_west)_return\.} $root_name]} {
    return far_return_leg
  }
  set inst [$root getInst]
  if {[string match u_tap* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set end [chain_end $inst]
    if {[regexp {^u_(tx|rx)_(west|east)_return\.} $end]} { return return_chain }
    if {[string match u_fill_link.* $end]} { return fill_message_chain }
  }
  return ""
}

# Every leg of a spine bus as {bus root nets ends}. A leg starts at every
# net that a non-buffer cell or an input port drives.
proc spine_legs {} {
  set legs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set root [$net getFirstOutput]
    if {$root eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root $bterm }
      }
      if {$root eq "NULL"} continue
    } elseif {[is_buffer [$root getInst]]} {
      continue
    }
    lassign [leg $net] nets ends
    set bus [classify $root $ends]

    # Any other leg strung along a lane, such as the arbiters' copies of
    # the reorder-buffer head, which took M2 in the lanes (T14)
    if {$bus eq "" && [lsearch -glob [lmap leg_net $nets {$leg_net getName}] spine_net*] >= 0} {
      set bus other_lane
    }
    if {$bus ne ""} {
      lappend legs [list $bus $root $nets $ends]
    }
  }
  return $legs
}
