# ---------------------------------------------------------------------------
# spine.mk : layer share and lane delay of the spine buses
# ---------------------------------------------------------------------------

SPINE_DIR    := build/spine
SPINE_DB     ?= $(TOP_RESULTS)/5_1_grt.odb
SPINE_NAME   ?= $(basename $(notdir $(SPINE_DB)))
SPINE_REPORT ?= $(SPINE_DIR)/$(SPINE_NAME).rpt

SPINE_CONGESTION ?= $(wildcard $(dir $(SPINE_DB))../../../../reports/asap7/qpc_top/base/congestion.rpt)

# The script reads its own names from the environment, since make passes
# SPINE_DB on to the flow's make and would override them there
SPINE_RUN = SPINE_INPUT=$(abspath $(1)) SPINE_OUTPUT=$(abspath $(2)) SPINE_MARKERS=$(abspath $(SPINE_CONGESTION)) \
  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spine_layers.tcl RUN_LOG_NAME_STEM=spine_layers

.PHONY: spine-layers spine-layers-bad spine-picture

spine-layers:
	mkdir -p $(SPINE_DIR)
	$(call SPINE_RUN,$(SPINE_DB),$(SPINE_REPORT)) > $(SPINE_DIR)/$(SPINE_NAME).log 2>&1 || \
	  { grep -v '^\[WARNING' $(SPINE_DIR)/$(SPINE_NAME).log | tail -n 20; exit 1; }
	cat $(SPINE_REPORT)

# Each case must fail, and on its own message: the database before global
# route, and the global route with the fill response pins left open
SPINE_BAD_DB ?= $(TOP_RESULTS)/4_cts.odb

spine-layers-bad:
	mkdir -p $(SPINE_DIR)
	! $(call SPINE_RUN,$(SPINE_BAD_DB),$(SPINE_DIR)/no_routes.rpt) > $(SPINE_DIR)/no_routes.log 2>&1
	grep "^FAIL spine layers: .* has neither global routes nor wires" $(SPINE_DIR)/no_routes.log
	! SPINE_EDIT=$(CURDIR)/tests/cases/spine_layers/fill_response_cut.tcl \
	  $(call SPINE_RUN,$(SPINE_DB),$(SPINE_DIR)/fill_response_cut.rpt) > $(SPINE_DIR)/fill_response_cut.log 2>&1
	grep "^FAIL spine layers: no net of fill_response in" $(SPINE_DIR)/fill_response_cut.log

# Congestion map of the west end, the middle and the east end side by side
spine-picture:
	mkdir -p $(SPINE_DIR)
	SPINE_INPUT=$(abspath $(SPINE_DB)) SPINE_OUTPUT=$(abspath $(SPINE_DIR)/$(SPINE_NAME)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit scripts/spine_picture.tcl > $(SPINE_DIR)/$(SPINE_NAME)_picture.log 2>&1
	magick $(foreach part,west middle east,$(SPINE_DIR)/$(SPINE_NAME)_$(part).png) +append \
	  $(SPINE_DIR)/$(SPINE_NAME)_congestion.png
