# ---------------------------------------------------------------------------
# flow_top.mk : top flow from RTL to a placed database
# ---------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
TOP_WORK      := $(CURDIR)/build/top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/qpc_top/base
TOP_VIEWS     := $(TOP_WORK)/slice_views
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_DB      ?= $(CURDIR)/build/slice/results/asap7/qpc_slice/base/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SLICE_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-slice-views top-synth top-floorplan top-place

# ---------------------------------------------------------------------------
# Slice views, one openroad session per corner
# ---------------------------------------------------------------------------

$(TOP_VIEWS)/qpc_slice.lef: $(SLICE_DB) flow/top/slice_views.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(TOP_VIEWS) SLICE_DB=$(SLICE_DB) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads 4 -exit flow/top/slice_views.tcl \
	    > $(TOP_WORK)/slice_views_$$corner.log || exit 1; \
	done

top-slice-views: $(TOP_VIEWS)/qpc_slice.lef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

top-synth:
	$(TOP_ORFS) synth

$(TOP_RESULTS)/1_synth.odb:
	$(TOP_ORFS) synth

top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

top-place: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place
