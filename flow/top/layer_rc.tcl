# ---------------------------------------------------------------------------
# layer_rc.tcl : wire and layer parasitics of the top
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signal estimate
# The global route of T8's tree database laid the wires that cross the
# lanes 58% on M2, 35% on M4 and 7% on M6, counted at four cuts along the
# spine. Horizontal wires take that mix of the layers' setRC.tcl values,
# so that the repairs before routing see the delay that the router gives.
# Vertical wires turn on M5 and M7 and take the mean of the two.
set_wire_rc -signal \
  -h_resistance 3.48000e-02 -h_capacitance 1.85600e-01 \
  -v_resistance 1.59158e-02 -v_capacitance 1.59312e-01

# Clock estimate
# Clock nets route from M4 upwards and the trunk runs on M5. The platform's
# clock estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5
