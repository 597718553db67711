# ---------------------------------------------------------------------------
# slice_views.tcl : slice abstract and timing model, one corner
# ---------------------------------------------------------------------------

# Run once per corner (SLICE_VIEW_CORNER = slow, fast or typical). With
# several corners loaded, every model gets the slow clock-to-output, which
# hides hold misses at the top.
set corner  $::env(SLICE_VIEW_CORNER)
set views   $::env(SLICE_VIEWS)
set slice_db $::env(SLICE_DB)
set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# The register file has a typical view only
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $slice_db
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/qpc_slice.lef
  source [file dirname [info script]]/slice_access.tcl
  open_slice_access $views/qpc_slice.lef
}

# ---------------------------------------------------------------------------
# Clock and parasitics
# ---------------------------------------------------------------------------

# The clock port gets no driving cell, because the model would count that
# cell into every arc. Source latency is left to the top.
create_clock -name clk -period 840 [get_ports clk]
set_clock_latency -source 0 [get_clocks clk]

source $::env(PLATFORM_DIR)/setRC.tcl
set routed [file rootname $slice_db].spef
if {[file exists $routed]} {
  read_spef $routed
} else {
  estimate_parasitics -placement
}

# A slice without its clock tree gets one in this session only, because the
# model takes the clock pin's load and the clock tree path from the
# database. Its scan_en port still drives every scan flop directly (the flow
# leaves inputs under case analysis unbuffered), so high-fanout nets are
# buffered here too.
if {[scan [file tail $slice_db] %d stage] != 1 || $stage < 4} {
  repair_design
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  estimate_parasitics -placement
}
set_propagated_clock [get_clocks clk]

# Internal clock arrival
# The top clocks each slice pin this much ahead of its own registers, so
# that the slice's registers meet them. It is the mean arrival at the
# slice's flops, from the slice's own tree and wires in this corner.
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set channel [open $views/clock_internal_$corner.txt w]
puts $channel [format "%.1f" [expr {$sum / $count}]]
close $channel
utl::info FLW 971 [format "%s: mean clock arrival at %d slice flops %.1f ps" $corner $count [expr {$sum / $count}]]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name qpc_slice_$corner $views/qpc_slice_$corner.lib
