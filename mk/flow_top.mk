# ---------------------------------------------------------------------------
# flow_top.mk : top flow from RTL to GDS
# ---------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
TOP_WORK      := $(CURDIR)/build/top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/qpc_top/base
TOP_VIEWS     := $(TOP_WORK)/slice_views
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The placed slice serves CI. make signoff gives the final slice instead.
SLICE_DB      ?= $(CURDIR)/build/slice/results/asap7/qpc_slice/base/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# Thread counts are fixed, so that a stage repeats exactly.
TOP_THREADS       ?= 4
TOP_ROUTE_THREADS ?= 12

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SLICE_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-slice-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds

# ---------------------------------------------------------------------------
# Slice views, one openroad session per corner
# ---------------------------------------------------------------------------

# The views are written again whenever the slice database or the scripts
# differ in content from those they were written from, which the folder
# keeps in inputs.sha. A shared stamp file would flip between the placed
# slice (CI and the own checks) and the final one (make signoff).
TOP_VIEWS_INPUTS := $(SLICE_DB) flow/top/slice_views.tcl flow/top/slice_access.tcl
TOP_VIEWS_WANTED := $(shell cat $(sort $(TOP_VIEWS_INPUTS)) 2>/dev/null | sha256sum | cut -d' ' -f1)
TOP_VIEWS_BUILT  := $(shell cat $(TOP_VIEWS)/inputs.sha 2>/dev/null)

.PHONY: top-slice-views-changed
top-slice-views-changed: ;
ifneq ($(TOP_VIEWS_WANTED),$(TOP_VIEWS_BUILT))
$(TOP_VIEWS)/qpc_slice.lef: top-slice-views-changed
endif

$(TOP_VIEWS)/qpc_slice.lef: $(SLICE_DB)
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/inputs.sha
	for corner in slow fast typical; do \
	  SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(TOP_VIEWS) SLICE_DB=$(SLICE_DB) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads 4 -exit flow/top/slice_views.tcl \
	    > $(TOP_WORK)/slice_views_$$corner.log || exit 1; \
	done
	cat $(sort $(TOP_VIEWS_INPUTS)) | sha256sum | cut -d' ' -f1 > $(TOP_VIEWS)/inputs.sha

top-slice-views: $(TOP_VIEWS)/qpc_slice.lef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage writes its own log, and a failed stage prints the end of it
top_stage = $(TOP_ORFS) $(2) > $(TOP_WORK)/$(1).log 2>&1 || { tail -n 40 $(TOP_WORK)/$(1).log; exit 1; }

TOP_IN_SYNTH     := $(wildcard rtl/top/*.v) rtl/common/qpc_clock_gate.v rtl/common/qpc_reset_sync.v \
                    rtl/common/qpc_sync.v flow/top/config.mk flow/common/synth.tcl \
                    flow/common/clock_gate_map.v constraints/qpc_top.sdc $(TOP_VIEWS)/qpc_slice_slow.lib
TOP_IN_FLOORPLAN := flow/top/floorplan.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl flow/common/util.tcl \
                    $(TOP_VIEWS)/qpc_slice.lef

# ORFS judges synthesis by file dates, so a changed input starts it clean.
$(TOP_RESULTS)/1_synth.odb: $(call stamp,top-synth,$(TOP_IN_SYNTH)) | $(TOP_VIEWS)/qpc_slice.lef
	$(TOP_ORFS) clean_synth
	$(call top_stage,synth,synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,top-floorplan,$(TOP_IN_FLOORPLAN))
	$(call top_stage,floorplan,do-floorplan)

top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Placement to GDS, each from the saved database of the stage before
# ---------------------------------------------------------------------------

TOP_IN_PLACE := flow/top/place.mk flow/top/pins.tcl flow/top/scan_stitch.tcl flow/top/resize.tcl \
                flow/top/place.tcl flow/top/layer_rc.tcl
TOP_IN_CTS   := flow/top/cts.mk flow/top/cts_pre.tcl flow/top/clock_trunk.tcl flow/top/scan_order.tcl flow/top/cts_post.tcl flow/top/slice_clock.tcl \
                flow/top/report.tcl flow/top/layer_rc.tcl constraints/qpc_top.sdc \
                $(TOP_VIEWS)/qpc_slice_slow.lib $(TOP_VIEWS)/qpc_slice_fast.lib \
                flow/top/slice_open.tcl flow/top/slice_access.tcl $(TOP_VIEWS)/qpc_slice.lef
TOP_IN_GRT   := flow/top/cts.mk flow/top/route.mk flow/top/grt_pre.tcl flow/top/grt.tcl flow/top/report.tcl \
                flow/top/lane_plan.tcl flow/top/spine_buses.tcl
TOP_IN_ROUTE := flow/top/route.mk
TOP_IN_FINAL := flow/top/final.mk flow/top/final.tcl flow/top/report.tcl
TOP_IN_GDS   := flow/top/final.mk $(wildcard build/slice/results/asap7/qpc_slice/eco/6_final.gds)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,top-place,$(TOP_IN_PLACE))
	$(call top_stage,place,do-place)

# The slice master is read again from the opened abstract before routing
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top-cts,$(TOP_IN_CTS))
	$(call top_stage,cts,do-cts)
	TOP_FLOW=$(CURDIR)/flow/top TOP_DB=$@ SLICE_LEF=$(TOP_VIEWS)/qpc_slice.lef \
	  openroad -no_init -exit flow/top/slice_open.tcl >> $(TOP_WORK)/cts.log 2>&1

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,top-grt,$(TOP_IN_GRT))
	$(call top_stage,grt,do-5_1_grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,top-route,$(TOP_IN_ROUTE))
	$(call top_stage,route,NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(call stamp,top-final,$(TOP_IN_FINAL))
	$(call top_stage,final,do-finish)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(call stamp,top-gds,$(TOP_IN_GDS))
	$(call top_stage,gds,do-gds)

top-place: $(TOP_RESULTS)/3_place.odb
top-cts:   $(TOP_RESULTS)/4_cts.odb
top-grt:   $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds:   $(TOP_RESULTS)/6_final.gds
