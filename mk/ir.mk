# ---------------------------------------------------------------------------
# ir.mk : static drop estimate of the top grid
# ---------------------------------------------------------------------------

IR_DB      ?= $(CURDIR)/build/top/results/asap7/qpc_top/base/2_floorplan.odb
IR_THREADS ?= 4
IR_RUN      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
              openroad -threads $(IR_THREADS) -python -exit scripts/ir_estimate.py

.PHONY: top-ir-estimate top-ir-estimate-bad

# Each slice at the 115.3 mW of its own run and 50 mW over the top's cells
top-ir-estimate: $(IR_DB)
	mkdir -p build/ir_estimate
	IR_DB=$(IR_DB) IR_OUT=build/ir_estimate $(IR_RUN) 2>&1 | tee build/ir_estimate/estimate.log \
	  | grep -v '^\[WARNING'; exit $${PIPESTATUS[0]}

# The M7 straps over one slice removed: the estimate must stop on the
# unconnected grid
top-ir-estimate-bad: $(IR_DB)
	mkdir -p build/ir_estimate_bad
	! IR_DB=$(IR_DB) IR_OUT=build/ir_estimate_bad IR_EDIT=tests/cases/ir_estimate/slice_unstrapped.tcl \
	  $(IR_RUN) > build/ir_estimate_bad/estimate.log 2>&1
	grep "Unconnected instance u_slice3/VDD" build/ir_estimate_bad/estimate.log
	grep "^FAIL ir_estimate: the solver stopped on VDD" build/ir_estimate_bad/estimate.log

# Feed points of the sign-off from the grid of the floorplan
.PHONY: top-bump-sources
top-bump-sources: $(IR_DB)
	openroad -python -exit scripts/bump_sources.py $(IR_DB) signoff/qpc_top.power.toml
