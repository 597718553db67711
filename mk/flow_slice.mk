# ---------------------------------------------------------------------------
# flow_slice.mk : slice flow from RTL to GDS and hand-off views
# ---------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
SLICE_WORK      := $(CURDIR)/build/slice
SLICE_RESULTS   := $(SLICE_WORK)/results/asap7/qpc_slice/base
SLICE_LOGS      := $(SLICE_WORK)/logs/asap7/qpc_slice/base
SLICE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# Thread counts are fixed, so that a stage repeats exactly.
SLICE_THREADS       ?= 8
SLICE_ROUTE_THREADS ?= 10

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# ---------------------------------------------------------------------------
# Inputs of each stage
# ---------------------------------------------------------------------------

SLICE_IN_SYNTH     := $(wildcard rtl/slice/*.v) rtl/common/qpc_sram_128x64.v rtl/common/qpc_clock_gate.v \
                      rtl/common/qpc_sync.v rtl/common/qpc_reset_sync.v flow/slice/config.mk \
                      flow/common/synth.tcl flow/common/clock_gate_map.v constraints/qpc_slice.sdc
SLICE_IN_FLOORPLAN := flow/slice/floorplan.tcl flow/slice/macro_place.tcl flow/slice/tapcell.tcl \
                      flow/slice/pdn.tcl flow/slice/pins.tcl flow/common/scan_swap.tcl flow/common/util.tcl
SLICE_IN_PLACE     := flow/slice/place.tcl flow/common/scan_stitch.tcl
SLICE_IN_CTS       := flow/slice/cts_pre.tcl flow/slice/cts_post.tcl flow/slice/macro_clock.tcl \
                      flow/slice/hold_loads.tcl
SLICE_IN_ROUTE     := flow/slice/grt_pre.tcl flow/slice/grt_post.tcl
SLICE_IN_FINAL     :=

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco slice-check

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# ORFS judges synthesis by file dates, so a changed input starts it clean.
$(SLICE_RESULTS)/1_synth.odb: $(call stamp,slice-synth,$(SLICE_IN_SYNTH))
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(call stamp,slice-floorplan,$(SLICE_IN_FLOORPLAN))
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call stamp,slice-place,$(SLICE_IN_PLACE))
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call stamp,slice-cts,$(SLICE_IN_CTS))
	$(SLICE_ORFS) do-cts

# Detailed routing is most of the run and gets ten threads.
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(call stamp,slice-route,$(SLICE_IN_ROUTE))
	$(SLICE_ORFS) do-5_1_grt
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_THREADS) do-5_2_route
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(call stamp,slice-final,$(SLICE_IN_FINAL))
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

# ---------------------------------------------------------------------------
# Threshold-swap ECO on the routed slice
# ---------------------------------------------------------------------------

# The swaps are judged on the sign-off's own extraction of the routed slice,
# which its parasitics check writes. The ECO's database, DEF and netlist go
# to the flow variant eco, whose GDS the flow streams as for base.
SLICE_ECO_RESULTS    := $(SLICE_WORK)/results/asap7/qpc_slice/eco
SLICE_ECO_REPORTS    := $(SLICE_WORK)/reports/asap7/qpc_slice/eco
SLICE_ECO_PARASITICS := $(CURDIR)/build/slice_eco_parasitics/parasitics
SLICE_IN_ECO         := flow/slice/eco.tcl flow/slice/eco_hold.tcl constraints/qpc_slice.sdc

$(SLICE_ECO_PARASITICS)/SS.spef: $(SLICE_RESULTS)/6_final.gds
	signoff run signoff/qpc_slice.toml -D variant=base --only parasitics --out $(CURDIR)/build/slice_eco_parasitics

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_PARASITICS)/SS.spef $(call stamp,slice-eco,$(SLICE_IN_ECO))
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO_REPORTS) $(SLICE_WORK)/logs/asap7/qpc_slice/eco
	SLICE_ECO_SOURCE=$(SLICE_RESULTS)/6_final.odb SLICE_ECO_PARASITICS=$(SLICE_ECO_PARASITICS) \
	  SLICE_ECO_RESULTS=$(SLICE_ECO_RESULTS) SLICE_ECO_REPORTS=$(SLICE_ECO_REPORTS) \
	  SLICE_SDC=$(CURDIR)/constraints/qpc_slice.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLICE_ECO_SETUP_MARGIN=3 SLICE_ECO_HOLD_GUARD=2 SLICE_ECO_ROUNDS=40 \
	  SLICE_ECO_SLEW_LIMIT=320 SLICE_ECO_SLEW_MARGIN=8 \
	  openroad -no_init -threads 4 -exit flow/slice/eco.tcl > $(SLICE_WORK)/eco.log 2>&1 \
	  || { tail -n 40 $(SLICE_WORK)/eco.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/
	SLICE_ECO_PARASITICS=$(SLICE_ECO_PARASITICS) SLICE_ECO_RESULTS=$(SLICE_ECO_RESULTS) \
	  SLICE_ECO_REPORTS=$(SLICE_ECO_REPORTS) SLICE_SDC=$(CURDIR)/constraints/qpc_slice.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	  SLICE_ECO_HOLD_TARGET=3 SLICE_ECO_HOLD_SETUP_KEEP=40 SLICE_ECO_HOLD_ROUNDS=4 \
	  SLICE_ECO_HOLD_CELL=BUFx2_ASAP7_75t_R SLICE_ECO_HOLD_ROUTE_PASSES=10 \
	  openroad -no_init -threads 6 -exit flow/slice/eco_hold.tcl > $(SLICE_WORK)/eco_hold.log 2>&1 \
	  || { tail -n 40 $(SLICE_WORK)/eco_hold.log; exit 1; }
	$(SLICE_ORFS) FLOW_VARIANT=eco do-gds
	signoff run signoff/qpc_slice.toml --only parasitics --out $(CURDIR)/build/slice_eco_hold_parasitics
	SLICE_ECO_SOURCE=$(SLICE_ECO_RESULTS)/6_final.odb SLICE_ECO_PARASITICS=$(CURDIR)/build/slice_eco_hold_parasitics/parasitics \
	  SLICE_ECO_RESULTS=$(SLICE_ECO_RESULTS) SLICE_ECO_REPORTS=$(SLICE_ECO_REPORTS) \
	  SLICE_SDC=$(CURDIR)/constraints/qpc_slice.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLICE_ECO_SETUP_MARGIN=3 SLICE_ECO_HOLD_GUARD=2 SLICE_ECO_ROUNDS=40 \
	  SLICE_ECO_SLEW_LIMIT=320 SLICE_ECO_SLEW_MARGIN=8 SLICE_ECO_HOLD_SWAPS=1 SLICE_ECO_HOLD_SWAP_TARGET=5 \
	  openroad -no_init -threads 4 -exit flow/slice/eco.tcl > $(SLICE_WORK)/eco_final.log 2>&1 \
	  || { tail -n 40 $(SLICE_WORK)/eco_final.log; exit 1; }
	$(SLICE_ORFS) FLOW_VARIANT=eco do-gds

slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds

slice-synth:     $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place:     $(SLICE_RESULTS)/3_place.odb
slice-cts:       $(SLICE_RESULTS)/4_cts.odb
slice-route:     $(SLICE_RESULTS)/5_route.odb
slice-final:     $(SLICE_RESULTS)/6_final.gds

# Floorplan and scan targets
slice-check: $(SLICE_RESULTS)/3_place.odb
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
