# ---------------------------------------------------------------------------
# pdn.tcl : top power grid on M8 and M9 down to the slices
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Die grid
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains {CORE} -pins {M9}

# Spine rows and straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# M7 over the whole die
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

# M8 and M9 mesh under the bumps
# Bumps stand on a checkerboard of VDD and VSS, 41 columns 35.76 um apart
# from x = 12 um and six rows 35 um apart from y = 18.48 um, VDD where the
# column and row numbers add up to an even number. The end columns stand
# over the strips of port buffers beside the end slices. With the first
# column at 29.94 um, the west strip was fed over 30 um of M8 and dropped
# 3.0% (T7). Every other M9 strap pair runs under a bump column, its VSS
# strap 3.2 um west and its VDD strap 3.2 um east of the bump centre, so a
# 16 um pad lands on the strap of its own net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.8 -pitch 17.5 -offset 14.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.8 -pitch 17.88 -offset 7.72

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# The halo keeps the spine's M5 and M6 straps out of the channels and the
# row ends, which carry the payload. It trims only the layers that the
# slice occupies, so M7 to M9 run on across the channels.
define_pdn_grid -name slice -macro -cells {qpc_slice} -voltage_domains {CORE} \
  -halo {9.0 0.0 9.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
