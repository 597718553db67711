# ---------------------------------------------------------------------------
# check_views.tcl : netlist, Liberty and SDC facts for check_views.py
# ---------------------------------------------------------------------------

# Run in sta by check_views.py. CHECK_TASK=names lists the model pins, the
# netlist ports and nets; CHECK_TASK=sdc reads one standalone SDC.
set level    $::env(CHECK_LEVEL)
set views    $::env(CHECK_VIEWS)
set platform $::env(PLATFORM_DIR)
set task     $::env(CHECK_TASK)

# ---------------------------------------------------------------------------
# Libraries and netlist
# ---------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "qpc_top"} {
  read_liberty $::env(CHECK_SLICE_VIEWS)/qpc_slice_slow.lib
}

read_verilog $views/$level.v
link_design $level

# Bit names of a port, a bus giving one name per member
proc port_bits {port} {
  if {![$port is_bus]} { return [list [get_name $port]] }
  set bits {}
  set members [$port member_iterator]
  while {[$members has_next]} { lappend bits [get_name [$members next]] }
  $members finish
  return $bits
}

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------

if {$task eq "names"} {
  set out [open $::env(CHECK_OUT) w]
  foreach corner {slow typical fast} {
    set library ${level}_$corner
    read_liberty $views/$library.lib
    set cell [get_lib_cells -quiet $library/$level]
    if {$cell eq ""} {
      puts $out "nocell $library"
      continue
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      foreach bit [port_bits $port] { puts $out "libpin $library $bit" }
    }
    $ports finish
  }
  set ports [[[sta::top_instance] cell] port_iterator]
  while {[$ports has_next]} {
    foreach bit [port_bits [$ports next]] { puts $out "port $bit" }
  }
  $ports finish
  foreach net [get_nets -hierarchical *] { puts $out "net [get_full_name $net]" }
  close $out
  exit 0
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

if {$task eq "sdc"} {
  puts "check_views: reading $::env(CHECK_SDC)"
  if {[catch {source $::env(CHECK_SDC)} message]} {
    puts "check_views: SDC error: $message"
    exit 1
  }
  puts "check_views: SDC read, [llength [all_clocks]] clocks"
  exit 0
}

error "check_views.tcl: unknown task $task"
