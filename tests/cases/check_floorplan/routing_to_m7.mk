# ---------------------------------------------------------------------------
# routing_to_m7.mk : settings that let signals reach M7
# ---------------------------------------------------------------------------

# Read after flow/slice/config.mk through CHECK_SETTINGS: the check must fail
# on the routing layers, since the slice routes M1 to M6.
export MAX_ROUTING_LAYER = M7
