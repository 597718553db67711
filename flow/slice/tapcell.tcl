# ---------------------------------------------------------------------------
# tapcell.tcl : well taps and end caps, no rows beside macros
# ---------------------------------------------------------------------------

# Rows shorter than MACRO_ROW_MIN_WIDTH after the macro halo is cut out are
# removed rather than left without a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MACRO_ROW_MIN_WIDTH)
