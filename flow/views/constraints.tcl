# ---------------------------------------------------------------------------
# constraints.tcl : standalone SDC of one level in one mode
# ---------------------------------------------------------------------------

set level    $::env(VIEWS_LEVEL)
set mode     $::env(SIGNOFF_MODE)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corners  {slow typical fast}

# ---------------------------------------------------------------------------
# Libraries of every corner
# ---------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival at
# every corner loaded, so all three are loaded.
define_corners {*}$corners
foreach corner $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$level eq "qpc_top"} {
    read_liberty -corner $corner $::env(VIEWS_SLICE_DIR)/qpc_slice_$corner.lib
  }
}

read_db $::env(VIEWS_DB)
foreach corner $corners {
  set spef $views/${level}_$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The budgets take the built tree's mean arrival, as in sign-off, and the
# file written keeps only the resolved numbers and the reference pin.
set ::clock_tree_built 1
source constraints/$level.sdc
write_sdc -no_timestamp -digits 3 $views/${level}_$mode.sdc
