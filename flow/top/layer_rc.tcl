# ---------------------------------------------------------------------------
# layer_rc.tcl : wire and layer parasitics of the top
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signal estimate
# The lanes carry 1,380 of the 2,345 wires of the quarter cut on M4 and 965
# on M6, and M2 is taken from them at global route. Horizontal wires take
# that mix of the layers' setRC.tcl values, so that the repairs before
# routing see the lane delay that the router is steered to. Vertical wires
# turn on M5 and M7 and take the mean of the two.
set_wire_rc -signal \
  -h_resistance 1.68450e-02 -h_capacitance 1.83986e-01 \
  -v_resistance 1.59158e-02 -v_capacitance 1.59312e-01

# Clock estimate
# Clock nets route from M4 upwards and the trunk runs on M5. The platform's
# clock estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5
