# ---------------------------------------------------------------------------
# flat.mk : flat timing of the top through its slices
# ---------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLAT_DIR   := build/flat
FLAT_RUNS  := func_slow func_fast shift_slow shift_fast

# Netlists and parasitics, by default the final stage of each level
FLAT_SLICE_DIR     ?= build/slice/results/asap7/qpc_slice/eco
FLAT_TOP_DIR       ?= build/top/results/asap7/qpc_top/base
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/6_final.v
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_SLICE_SPEF    ?=
FLAT_TOP_SPEF      ?=
FLAT_SOURCE        ?= the final layouts of both levels
FLAT_THREADS       ?= 4

FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: flat-timing flat-force

# One sta session for each mode and corner; make -j2 runs two at once
flat-timing: $(FLAT_RUNS:%=$(FLAT_DIR)/%/ports.tsv)
	FLAT_STEP=table FLAT_DIR=$(FLAT_DIR) FLAT_SOURCE="$(FLAT_SOURCE)" tclsh scripts/flat_timing.tcl
	@for run in $(FLAT_RUNS); do \
	  printf '%-12s %s\n' $$run "$$(grep -h '^flat_timing: .* WNS' $(FLAT_DIR)/$$run.log | sed 's/^flat_timing: //')"; \
	done

$(FLAT_DIR)/%/ports.tsv: flat-force
	mkdir -p $(FLAT_DIR)
	rm -f $@
	$(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || \
	  { grep -v '^Warning' $(FLAT_DIR)/$*.log | tail -n 20; exit 1; }
	test -s $@

flat-force:
