# ---------------------------------------------------------------------------
# pdn.tcl : slice power grid, M1 to M6, pins on M6
# ---------------------------------------------------------------------------

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# M5 and M6 straps run over the macro row as well: the register files have no
# obstruction above M4, and their supply is their M4 strips reached from M5.
# The M6 pairs take about 14% of the M6 tracks, which leaves about 450 tracks
# over the macro row for the payload bus.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Register files
# ===========================================================================

# The core's straps stop at the macro grid's halo. With a 2 um halo the top
# row's VSS rail, 2 um below the macros, kept 19 vias to M5 along the row
# and dropped 3.75% in S8; with none it keeps 91.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}

# Each macro draws its current through the M4 strips of its supply pins.
# With only the core's two M5 pairs over it, they ran up to 4 um along the
# strips, and the macros had the worst drop of the block (1.16% in S7).
# Straps every 1.08 um over the macro take the core's place there.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
