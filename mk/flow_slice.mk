# ---------------------------------------------------------------------------
# flow_slice.mk : slice flow from RTL to a placed database
# ---------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
SLICE_WORK      := $(CURDIR)/build/slice
SLICE_RESULTS   := $(SLICE_WORK)/results/asap7/qpc_slice/base
SLICE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-check

# Stages
slice-synth:
	$(SLICE_ORFS) synth

$(SLICE_RESULTS)/1_synth.odb:
	$(SLICE_ORFS) synth

slice-floorplan: $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

slice-place: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-place

# Floorplan and scan targets
slice-check: $(SLICE_RESULTS)/3_place.odb
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
