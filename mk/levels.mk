# ---------------------------------------------------------------------------
# levels.mk : threshold voltages, slice utilisation and channels
# ---------------------------------------------------------------------------

LEVELS_DIR    := build/levels
LEVELS_SLICE  := build/slice/results/asap7/qpc_slice/base
LEVELS_SLICE_FINAL := build/slice/results/asap7/qpc_slice/eco
LEVELS_TOP    := build/top/results/asap7/qpc_top/base
LEVELS_CHECK   = openroad -no_init -threads 4 -exit scripts/check_levels.tcl

# The SLVT case needs some slice netlist only, so it runs on the placed
# database, which exists before routing.
LEVELS_BAD_SLICE ?= $(LEVELS_SLICE)/3_place.odb

.PHONY: check-levels check-levels-bad

check-levels:
	mkdir -p $(LEVELS_DIR)
	CHECK_SLICE_FINAL=$(LEVELS_SLICE_FINAL)/6_final.odb CHECK_TOP_FINAL=$(LEVELS_TOP)/6_final.odb \
	  CHECK_SLICE_FLOORPLAN=$(LEVELS_SLICE)/2_floorplan.odb CHECK_TOP_PLACED=$(LEVELS_TOP)/3_place.odb \
	  $(LEVELS_CHECK) 2>&1 | tee $(LEVELS_DIR)/check.log | grep -v '^\[WARNING'; \
	  exit $${PIPESTATUS[0]}

# Each case must fail, and on its own rule
check-levels-bad:
	mkdir -p $(LEVELS_DIR)
	! CHECK_ONLY=slvt CHECK_SLICE_FINAL=$(LEVELS_BAD_SLICE) CHECK_EDIT_ROLE=slice_final \
	  CHECK_EDIT=tests/cases/check_levels/slvt_swapped.tcl $(LEVELS_CHECK) > $(LEVELS_DIR)/slvt_swapped.log 2>&1
	grep "^FAIL threshold voltages of slice_final" -A1 $(LEVELS_DIR)/slvt_swapped.log | grep "SLVT is"
	! CHECK_ONLY=utilisation CHECK_SLICE_FLOORPLAN=$(LEVELS_SLICE)/2_floorplan.odb CHECK_EDIT_ROLE=slice_floorplan \
	  CHECK_EDIT=tests/cases/check_levels/buffers_removed.tcl $(LEVELS_CHECK) > $(LEVELS_DIR)/buffers_removed.log 2>&1
	grep -A1 "^FAIL slice utilisation" $(LEVELS_DIR)/buffers_removed.log | grep "within one point"
	! CHECK_ONLY=channels CHECK_TOP_PLACED=$(LEVELS_TOP)/3_place.odb CHECK_EDIT_ROLE=top_placed \
	  CHECK_EDIT=tests/cases/check_levels/wide_channel.tcl $(LEVELS_CHECK) > $(LEVELS_DIR)/wide_channel.log 2>&1
	grep -A1 "^FAIL slice channels" $(LEVELS_DIR)/wide_channel.log | grep "u_slice6 to u_slice7"
