# ---------------------------------------------------------------------------
# grt_pre.tcl : scan hops buffered before global route
# ---------------------------------------------------------------------------

# Regrouping the scan chains by clock gate before the tree left the hops
# from one branch's region to the next unbuffered, some of them hundreds of
# microns long. They are buffered for slew and load here, on the placement
# estimate, because the global route skips the stock repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
