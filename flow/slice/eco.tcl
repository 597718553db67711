# ---------------------------------------------------------------------------
# eco.tcl : hold repair on the routed slice
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# ===========================================================================
# Routed parasitics, per corner
# ===========================================================================

# The budgets count from the mean clock arrival, which the routed layout
# moves, so the constraints are read again once the parasitics are in.
proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set_propagated_clock [all_clocks]
read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::clock_tree_built 1
source $::env(SLICE_SDC)

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ===========================================================================
# Hold repair
# ===========================================================================

# Only new delay cells move. Every other cell is locked while they are
# legalised, so that the routing of untouched nets stays valid.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 10 -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 951 "[llength $added] cells added by hold repair"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 952 "[dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# ===========================================================================
# Result
# ===========================================================================

read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
source $::env(SLICE_SDC)
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
