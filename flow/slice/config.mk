# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the hardened slice
# ---------------------------------------------------------------------------

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_DIR := $(SLICE_ROOT)/flow/common
SLICE_DIR  := $(SLICE_ROOT)/flow/slice

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = qpc_slice
export DESIGN_NICKNAME = qpc_slice
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.v)) \
                         $(SLICE_ROOT)/rtl/common/qpc_sram_128x64.v \
                         $(SLICE_ROOT)/rtl/common/qpc_clock_gate.v \
                         $(SLICE_ROOT)/rtl/common/qpc_sync.v \
                         $(SLICE_ROOT)/rtl/common/qpc_reset_sync.v
export SDC_FILE        = $(SLICE_ROOT)/constraints/qpc_slice.sdc
export SCAN_ENABLE_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_CLOCK_GATE_MAP   = $(COMMON_DIR)/clock_gate_map.v
export ABC_CLOCK_PERIOD_IN_PS = 840
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_ASPECT_RATIO = 1.75
export PRE_FLOORPLAN_TCL      = $(SLICE_DIR)/floorplan.tcl

export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CHAIN_COUNT       = 8
export SCAN_OUT_BUFFER        = BUFx4_ASAP7_75t_R
export SCAN_EXCLUDE_PATTERNS  = *sync_stage*
export POST_FLOORPLAN_TCL     = $(COMMON_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL    = $(SLICE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_CHANNEL_WIDTH    = 12
export MACRO_PAIR_ORDER       = data0 data1 tag data2 data3
export MACRO_ROW_MIN_WIDTH    = 14

export TAPCELL_TCL            = $(SLICE_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

export PDN_TCL                = $(SLICE_DIR)/pdn.tcl

export POST_PDN_TCL           = $(SLICE_DIR)/pins.tcl
export PAYLOAD_MACRO_ROW_TRACKS = 450

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(SLICE_DIR)/place.tcl
export PLACE_DENSITY          = 0.62

# The stage reports are written by the final report and by sign-off, so the
# per-stage metrics, about two minutes each, are left out.
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The macros are taken off the tree before it is built and hung back on it
# MACRO_CLOCK_EARLY ps ahead of the registers (cts_pre.tcl, cts_post.tcl).
# Repair runs in the post hook, after the budgets are read again on the tree.
export PRE_CTS_TCL            = $(SLICE_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(SDC_FILE)
export MACRO_CLOCK_EARLY      = 35
export GATE_SPLIT_PITCH       = 20
export HOLD_SLACK_MARGIN      = 5

# One delay buffer at a single load pin, where the repair above stops on a
# net whose other loads have no setup to give. Delay at SS, in ps.
export HOLD_LOAD_CELL         = BUFx2_ASAP7_75t_R
export HOLD_LOAD_CELL_DELAY   = 25

# Small sink clusters of mixed buffer sizes: with the default clusters,
# bounded only by the capacitance of BUFx24, the register arrivals spread
# over 62 ps at FF, which broke hold on the scan hops and the inputs. With
# clusters of 16 sinks within 25 um, the middle 80% lie within 23 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Hold repair after global routing reroutes each inserted buffer and managed
# about 50 iterations a minute against 4,200 failing endpoints. The stock
# repair is skipped, grt_post.tcl repairs slew and setup alone, and hold is
# left to the clock-tree stage and to an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(SLICE_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(SLICE_DIR)/grt_post.tcl

# The first pass took 42 minutes on ten threads and left 14,794 violations,
# the second 65 minutes (1,823 left) and the third 50 (1,154 left). S10
# stopped after the fourth pass with 36, and the sign-off found nine of them
# left (an M3 short to VDD and eight spacings). Passes with few violations
# take minutes, so routing now runs up to the eighth pass.
export DETAILED_ROUTE_END_ITERATION = 7
