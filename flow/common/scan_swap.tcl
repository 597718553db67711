# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by their scan twins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] util.tcl]

# Every DFFHQN* becomes an SDFH* of the same drive and flavour, with its scan
# enable on the scan enable port. Synchroniser stages stay plain. The scan
# input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[matches_any $name $::env(SCAN_EXCLUDE_PATTERNS)]} {
    incr kept
    continue
  }

  set data_net  [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm D] connect $data_net
  [$scan findITerm CLK] connect $clock_net
  if {$out_net ne "NULL"} { [$scan findITerm QN] connect $out_net }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped flops replaced, $kept synchroniser stages kept"
