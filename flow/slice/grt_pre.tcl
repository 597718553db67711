# ---------------------------------------------------------------------------
# grt_pre.tcl : global-route layer adjustments of the slice
# ---------------------------------------------------------------------------

# The first detailed route left most of its violations on M2 and M3, where
# the cells' pins are reached, while M5 carried a fifth of its capacity. The
# global router therefore keeps more of M2 and M3 free for pin access. These
# are set here rather than in the floorplan, so that placement does not
# inflate cells for them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
