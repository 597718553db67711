# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty model of one level at one corner
# ---------------------------------------------------------------------------

# Run once per corner (VIEWS_CORNER = slow, typical or fast). With several
# corners loaded, every model gets the slow clock-to-output, which hides
# hold misses at the level above.
set level    $::env(VIEWS_LEVEL)
set corner   $::env(VIEWS_CORNER)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# The register file has a typical view only
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The top sees each slice through the slice's model of the same corner
if {$level eq "qpc_top"} {
  read_liberty $::env(VIEWS_SLICE_DIR)/qpc_slice_$corner.lib
}

read_db $::env(VIEWS_DB)

# ---------------------------------------------------------------------------
# Clocks and parasitics
# ---------------------------------------------------------------------------

# No driving cell and no load, because the model would count the cell into
# every arc. Source latency is left to the level above.
create_clock -name clk -period 840 [get_ports clk]
if {$level eq "qpc_top"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_latency -source 0 [all_clocks]

set spef $views/${level}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "timing_model.tcl: parasitics from [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "timing_model.tcl: parasitics estimated from placement, no [file tail $spef]"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
