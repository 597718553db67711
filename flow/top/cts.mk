# ---------------------------------------------------------------------------
# cts.mk : clock tree and repair settings of qpc_top
# ---------------------------------------------------------------------------

# The flops of one gated branch spread over up to 400 um of the spine. With
# clusters of 20 sinks and 40 um, leaves drove 75 fF and 3,950 clock pins
# had over 60 ps of slew at the slow corner. With the tool's own clustering
# 188 do, none over 130 ps.
# The tree is built of SLVT buffers. Every register path that crosses the
# trunk's halves carries the 5% derate on the whole latency below the root,
# and SLVT took the mean register latency at SS from 741.9 to 646.8 ps on
# the T15d placement (about 10 ps of derate a path) and the delay buffers
# that balance the branches from 1,068 to 951.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Trunk: 16 leaves, each over 91 um of the spine, a BUFx12f every 90 um or
# less along each edge, at the height of the spine's lanes. On the T6
# placement its leaves arrived within 37 ps of each other (444 to 481 ps at
# the slow corner) and the registers between 505 and 708 ps, against 773
# to 1,273 ps with the stock tree.
export CLOCK_TRUNK_CELL       = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING    = 90
export CLOCK_TRUNK_HEIGHT     = 50
export CLOCK_TRUNK_LEVELS     = 4

# Branch heads held later than the balanced branches, in ps. None: the fill
# link's middle registers, held 75 ps late in T12, missed hold by 56.9 ps on
# the slices' fill-request outputs behind five delay buffers.
export CLOCK_BRANCH_LAG       =

# Clock gates are cloned for each square of this size that holds their flops
export GATE_SPLIT_PITCH       = 20

# The port budgets follow the built tree, so repair runs after the SDC has
# been read again in POST_CTS_TCL. The flow has dropped SDC_FILE by then.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export TOP_SDC                = $(QPC_ROOT)/constraints/qpc_top.sdc

# Repair margins, clock tree and global route
export HOLD_SLACK_MARGIN      = 10

# Delay cells for the hold misses that the repair leaves (cts_post.tcl).
# An HB4xp67 in RVT adds about 45 ps at the fast corner and 90 ps at the
# slow one (20 ps of slew, 1.4 fF), so an endpoint keeps 100 ps of setup
# at the slow corner to take one.
export HOLD_DELAY_CELL        = HB4xp67_ASAP7_75t_R
export HOLD_DELAY_ROUNDS      = 6
export HOLD_DELAY_SETUP_KEEP  = 100

# Setup repair works on the worst 5% of the failing endpoints. On all of
# them it was still at -309 ps after 2,250 rounds and 40 minutes, with only
# the total creeping down.
export TNS_END_PERCENT        = 5

# Repair after the tree removed 105 lane repeaters on the placement's wire
# estimate, and the hops of 200 um that it left took 180 to 310 ps at
# global route (T14).
export SKIP_BUFFER_REMOVAL    = 1

