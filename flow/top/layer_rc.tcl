# ---------------------------------------------------------------------------
# layer_rc.tcl : wire and layer parasitics of the top
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The top's nets are long and run on M4 to M7. The platform's estimate, an
# average from M2 upwards, would put a repeater every 90 um along the spine.
set_wire_rc -signal -layers {M4 M5}
