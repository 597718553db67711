# ---------------------------------------------------------------------------
# place.mk : placement and spine repeater settings of qpc_top
# ---------------------------------------------------------------------------

export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place.tcl
export PLACE_DENSITY          = 0.30

# The timing-driven placer's trial buffering stopped on a port buffer of the
# request bus (RSZ-2008, no wire step options) once that bus ran from the
# port to the queue at the middle. The fences and tap bands fix where the
# spine's logic goes, so the placer minimises wire length only.
export GPL_TIMING_DRIVEN      = 0

# Routability-driven placement did not converge on the sparse spine, so
# congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The timing-driven placer buffers the netlist on trial at each of its timing
# passes. That buffering stays virtual, so that every net is buffered once,
# after global placement.
export GPL_KEEP_OVERFLOW      = 0

# repair_design strings repeaters at their delay-optimal spacing, about
# 90 um on the signal estimate, along every long net whatever its slack:
# 29,000 of them on the spine's 6,100 return and fill buses and its request
# buses. resize.tcl strings the spine nets first, one REPEATER_CELL every
# REPEATER_SPACING um along the row, from a repeater below the driver. The
# spacing and cells are those of the one-lane characterisation at the slow
# corner (run L1): routed between neighbours, BUFx12f every 100 um was the
# fastest on both layers, LVT at 0.598 ps/um on M4 and SLVT at 0.475 ps/um
# on M6. The cycle-5 chains have 355 ps for 0.69 mm of lane and need SLVT on
# M6, the other buses meet their legs with LVT on M4.
export PRE_RESIZE_TCL         = $(TOP_FLOW)/resize.tcl
export REPEATER_SPACING       = 100
export REPEATER_CELL          = BUFx12f_ASAP7_75t_L
export CHAIN_CELL             = BUFx12f_ASAP7_75t_SL
export LANE_MARGIN            = 8

# Each slice pin of a strung net hangs on a drop buffer at the lane. The
# chain hops between taps longer than CHAIN_LANE_LENGTH run on lanes as
# well, because the tap bands hold too few tracks for the 800 chain bits,
# and the chain's own cells leave the tap band for their lane.
export DROP_CELL              = BUFx4f_ASAP7_75t_L
export CHAIN_LANE_LENGTH      = 100

# A net of a bus of at most CONTROL_BUS_WIDTH bits takes a lane within
# CONTROL_LANE_SPREAD um of the mean height of its pins.
export CONTROL_BUS_WIDTH      = 32
export CONTROL_LANE_SPREAD    = 20

# A slice output of a control net whose nearest load lies further than
# PIN_BUFFER_REACH um from its pin gets a PIN_BUFFER_CELL under the pin, at
# the top of the tap band.
export PIN_BUFFER_CELL        = BUFx12f_ASAP7_75t_SL
export PIN_BUFFER_REACH       = 20

# A scan flop x1 whose output net spans more than FLOP_UPSIZE_REACH um takes
# its x4 twin at placement and again after the tree, once the scan hops
# are joined anew (the resizer sizes scan flops only in the tree's repair).
# At 40 um the receive queue's head registers stayed x1 with spans of 25 to
# 30 um to their spine inverter and scan hop, and at global route drove
# about 20 fF in 158 ps with 260 ps of slew, the start of the worst path
# (T32d). 2,613 flops of T32 span 20 to 40 um.
export FLOP_UPSIZE_REACH      = 20

# Leaf squares of the scan enable tree, and the most loads of one buffer
export SCAN_ENABLE_PITCH      = 40
export SCAN_ENABLE_FANOUT     = 24
