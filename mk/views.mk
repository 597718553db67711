# ---------------------------------------------------------------------------
# views.mk : hand-off views of both levels and their check
# ---------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
VIEWS_DIR      := build/views
VIEWS_BAD_DIR  := build/views_bad
SLICE_FINAL    ?= build/slice/results/asap7/qpc_slice/eco
TOP_FINAL      ?= build/top/results/asap7/qpc_top/base
VIEWS_THREADS  ?= 4
VIEWS_CORNERS  := slow typical fast
VIEWS_MODES    := func shift

# The top's abstract, netlists and extraction take about 5 minutes.
# VIEWS_TOP_SPEF=0 leaves the extraction out, so the top's models estimate
# parasitics from placement, and check-views fails on the missing SPEF.
VIEWS_TOP_SPEF ?= 1

VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_ENV      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_SLICE_DIR=$(CURDIR)/$(VIEWS_DIR)/qpc_slice

.PHONY: views views-slice views-top check-views check-views-bad

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# $(call views_step,LEVEL,STEP,COMMAND) runs one step into its own log and
# prints its time
views_step = start=$$(date +%s); \
  $(3) > $(VIEWS_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(VIEWS_DIR)/$(1)/logs/$(2).log; exit 1; }; \
  echo "views: $(1) $(2) $$(($$(date +%s) - start)) s"

# $(call views_level,LEVEL,FINAL,SPEF) builds every view of one level from
# its results folder. Each Liberty corner and each SDC mode has a session of
# its own.
define views_level
rm -rf $(VIEWS_DIR)/$(1)
mkdir -p $(VIEWS_DIR)/$(1)/logs
test -f $(2)/6_final.odb -a -f $(2)/6_final.gds || { echo "views: no 6_final.odb and 6_final.gds in $(2)"; exit 1; }
@$(call views_step,$(1),gds,cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds)
@$(call views_step,$(1),empty_cells,klayout -b -r flow/views/empty_cells.py \
  -rd gds=$(VIEWS_DIR)/$(1)/$(1).gds -rd out=$(VIEWS_DIR)/$(1)/logs/empty_cells.txt)
@$(call views_step,$(1),physical,$(VIEWS_ENV) VIEWS_LEVEL=$(1) VIEWS_DB=$(2)/6_final.odb \
  VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_SPEF=$(3) $(VIEWS_OPENROAD) flow/views/physical.tcl)
@$(foreach corner,$(VIEWS_CORNERS),$(call views_step,$(1),liberty_$(corner),$(VIEWS_ENV) VIEWS_LEVEL=$(1) \
  VIEWS_CORNER=$(corner) VIEWS_DB=$(2)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)/$(1) \
  $(VIEWS_OPENROAD) flow/views/timing_model.tcl);)
@$(foreach mode,$(VIEWS_MODES),$(call views_step,$(1),sdc_$(mode),$(VIEWS_ENV) VIEWS_LEVEL=$(1) \
  SIGNOFF_MODE=$(mode) VIEWS_DB=$(2)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)/$(1) \
  $(VIEWS_OPENROAD) flow/views/constraints.tcl);)
@$(call views_step,$(1),manifest,python3 flow/views/manifest.py --level $(1) --views $(VIEWS_DIR)/$(1) \
  --final $(2) --slice-views $(VIEWS_DIR)/qpc_slice)
endef

views-slice:
	$(call views_level,qpc_slice,$(SLICE_FINAL),1)

# The top's models take the slice's models of the same corner, so the slice
# views must exist
views-top:
	test -f $(VIEWS_DIR)/qpc_slice/manifest.tsv || { echo "views: make views-slice first"; exit 1; }
	$(call views_level,qpc_top,$(TOP_FINAL),$(VIEWS_TOP_SPEF))

views:
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory views-top

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

check-views:
	mkdir -p $(VIEWS_DIR)
	python3 scripts/check_views.py --views $(VIEWS_DIR) qpc_slice qpc_top 2>&1 | tee $(VIEWS_DIR)/check.log; \
	  exit $${PIPESTATUS[0]}

# Each case is a copy of the slice's views with one file broken, and the
# check must fail on the rule that its test file names
VIEWS_BAD_CASES := lef_pin_renamed sdc_port_unknown spef_net_unknown spef_missing

check-views-bad:
	test -f $(VIEWS_DIR)/qpc_slice/manifest.tsv || { echo "check-views-bad: no slice views, make views first"; exit 1; }
	@for name in $(VIEWS_BAD_CASES); do \
	  copy=$(VIEWS_BAD_DIR)/$$name/qpc_slice; \
	  rm -rf $(VIEWS_BAD_DIR)/$$name; \
	  mkdir -p $$copy; \
	  ln -s $(CURDIR)/$(VIEWS_DIR)/qpc_slice/*.{lef,v,lib,spef,sdc} $$copy/; \
	  bash tests/cases/check_views/$$name.sh $$copy || exit 1; \
	  rule=$$(sed -n 's/^# rule: //p' tests/cases/check_views/$$name.sh); \
	  if python3 scripts/check_views.py --views $(VIEWS_BAD_DIR)/$$name qpc_slice > $(VIEWS_BAD_DIR)/$$name.log 2>&1; then \
	    echo "check-views-bad: $$name passed the check"; exit 1; \
	  fi; \
	  grep "^FAIL $$rule of qpc_slice" $(VIEWS_BAD_DIR)/$$name.log || { \
	    echo "check-views-bad: $$name did not fail on $$rule"; tail -n 20 $(VIEWS_BAD_DIR)/$$name.log; exit 1; }; \
	done
	@echo "check-views-bad: every broken copy failed on its rule"
