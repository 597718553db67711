# ---------------------------------------------------------------------------
# config.mk : OpenROAD flow settings of qpc_top
# ---------------------------------------------------------------------------

export DESIGN_NAME     = qpc_top
export DESIGN_NICKNAME = qpc_top
export PLATFORM        = asap7

TOP_FLOW   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
QPC_ROOT   ?= $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW = $(QPC_ROOT)/flow/common
export TOP_FLOW QPC_ROOT

# ---------------------------------------------------------------------------
# Sources, constraints and the slice views
# ---------------------------------------------------------------------------

TOP_RTL            ?= $(sort $(wildcard $(QPC_ROOT)/rtl/top/*.v))
export VERILOG_FILES = $(TOP_RTL) \
                       $(QPC_ROOT)/rtl/common/qpc_clock_gate.v \
                       $(QPC_ROOT)/rtl/common/qpc_reset_sync.v \
                       $(QPC_ROOT)/rtl/common/qpc_sync.v
export SDC_FILE      = $(QPC_ROOT)/constraints/qpc_top.sdc

# The slice is a macro here, so synthesis sees only its Liberty cell
SLICE_VIEWS         ?= $(QPC_ROOT)/build/top/slice_views
export SLICE_LEF     = $(SLICE_VIEWS)/qpc_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/qpc_slice_slow.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_SCRIPT           = $(COMMON_FLOW)/synth.tcl
export SYNTH_CLOCK_GATE_MAP   = $(COMMON_FLOW)/clock_gate_map.v
export ABC_CLOCK_PERIOD_IN_PS = 840
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# ---------------------------------------------------------------------------
# Corners for repair and reports
# ---------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/qpc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/qpc_slice_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# The stock metrics take nine minutes a stage at this size. report.tcl
# writes the figures that the runs are judged by.
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Die: eight slices of 166.536 um on a 177.984 um pitch (11.448 um
# channels, the step of the vertical track grid below 12 um) make a
# 1412.42 um row. Each end keeps about 21 um beside the row, where rows of
# cells at slice-row height hold the payload port buffers level with their
# pins. Height: 1.08 um margin, 161.352 um spine, 97.2 um slice row,
# 1.08 um margin. The spine is the tallest that keeps the die within
# 380,000 um2 with the slice row's lower edge on the common M4 and M6 track
# grid (y = 162.432 um). Its lanes hold the buses on M4 and M6 at about
# 72% of the tracks that the grid leaves them (record of run T13).
export DIE_AREA           = 0 0 1454.4 260.82
export CORE_AREA          = 1.08 1.08 1453.32 259.74
export SPINE_HEIGHT       = 161.352
export SLICE_CHANNEL      = 12.0
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MIDDLE_FENCE_WIDTH = 100
export MIDDLE_FENCE_CELLS = u_fill_link.* u_tx_request_queue.* u_tx_east_return.* u_rx_west_return.* \
                            u_reset_middle.* u_reset_middle/*
export RECEIVE_QUEUE_CELLS  = u_rx_request_queue.* u_reset_receive.* u_reset_receive/*
export RECEIVE_QUEUE_OFFSET = 125
export TAP_BAND_HEIGHT      = 28.08
export END_FENCE_WIDTH      = 70
export WEST_END_CELLS       = u_tx_ingress.* u_tx_ingress/* u_tx_rob.* u_tx_west_return.* u_reset_west.* u_reset_west/*
export EAST_END_CELLS       = u_rx_ingress.* u_rx_ingress/* u_rx_rob.* u_rx_east_return.* u_reset_east.* u_reset_east/*
export ARBITER_FENCE_WIDTH  = 40
export WEST_ARBITER_CELLS   = u_tx_west_arbiter/* u_rx_west_arbiter/*
export EAST_ARBITER_CELLS   = u_tx_east_arbiter/* u_rx_east_arbiter/*
export ARBITER_FENCE_EXCLUDE = ^u_(tx_east|rx_west)_arbiter/head_copy\\?\[[0-2]\\?\]_reg$$
export SCAN_ENABLE_PORT   = scan_en
export SCAN_EXCLUDE_PATTERNS = *sync_stage*
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER  = M7

# ---------------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------------

# Each stage has its own file, so that its content stamp follows only the
# settings that the stage reads.
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
