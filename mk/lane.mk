# ---------------------------------------------------------------------------
# lane.mk : repeated spine lane at SS, placed and routed
# ---------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
LANE_WORK       ?= $(CURDIR)/build/lane
LANE_SPACINGS   ?= 100 150 200 250 300 400
LANE_LENGTH     ?= 1400
LANE_CELLS      ?= $(foreach cell,BUFx12f BUFx16f BUFx24,$(foreach vt,R L SL,$(cell)_ASAP7_75t_$(vt)))
LANE_FLOP       ?= DFFHQNx2_ASAP7_75t_L
LANE_SLEW_LIMIT ?= 320
LANE_THREADS    ?= 4

# Empty: the routed lanes take the fastest cell of the placement sweep
LANE_CELL_M4    ?=
LANE_CELL_M6    ?=

LANE_ROUTES := M4 M6
LANE_INPUTS := flow/top/lane_char.tcl mk/lane.mk

LANE_ENV = LANE_WORK=$(LANE_WORK) LANE_SPACINGS="$(LANE_SPACINGS)" LANE_LENGTH=$(LANE_LENGTH) \
  LANE_FLOP=$(LANE_FLOP) LANE_SLEW_LIMIT=$(LANE_SLEW_LIMIT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

lane_run = $(LANE_ENV) $(1) openroad -no_init -threads $(LANE_THREADS) -exit flow/top/lane_char.tcl \
  > $(LANE_WORK)/$(2).log 2>&1 || { tail -n 40 $(LANE_WORK)/$(2).log; exit 1; }

# Tab-separated table in columns
lane_table = awk -F'\t' 'NR == FNR { for (i = 1; i <= NF; i++) if (length($$i) > width[i]) width[i] = length($$i); next } \
  { line = ""; for (i = 1; i <= NF; i++) line = line sprintf("%-" width[i] + 2 "s", $$i); print line }' $(1) $(1)

.PHONY: lane-char lane-sweep

# Libraries and LEFs as the top's flow lists them
$(LANE_WORK)/platform.txt: flow/top/config.mk
	mkdir -p $(LANE_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(LANE_WORK) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-WC_NLDM_LIB_FILES print-RCX_RULES > $@

$(LANE_WORK)/placement_%.tsv: $(LANE_WORK)/platform.txt $(call stamp,lane-place,$(LANE_INPUTS))
	$(call lane_run,LANE_STEP=place LANE_LAYER=$* LANE_CELLS="$(LANE_CELLS)",place_$*)

$(LANE_WORK)/route_%.tsv: $(LANE_WORK)/placement_%.tsv
	$(call lane_run,LANE_STEP=route LANE_LAYER=$* LANE_CELL=$(LANE_CELL_$*),route_$*)

# One session at a time, whatever -j says, each on LANE_THREADS
$(LANE_WORK)/placement_M6.tsv: | $(LANE_WORK)/placement_M4.tsv
$(LANE_WORK)/route_M4.tsv: | $(LANE_WORK)/placement_M6.tsv
$(LANE_WORK)/route_M6.tsv: | $(LANE_WORK)/route_M4.tsv

# The sweep alone, for other cells or spacings in a folder of their own:
# make lane-sweep LANE_WORK=$(CURDIR)/build/lane_small LANE_CELLS=...
lane-sweep: $(LANE_ROUTES:%=$(LANE_WORK)/placement_%.tsv)
	@for file in $^; do $(call lane_table,$$file); done

lane-char: $(LANE_ROUTES:%=$(LANE_WORK)/route_%.tsv)
	@for file in $(LANE_ROUTES:%=placement_%) $(LANE_ROUTES:%=route_%); do \
	  echo "== $$file"; \
	  $(call lane_table,$(LANE_WORK)/$$file.tsv); \
	done
