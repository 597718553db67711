# ---------------------------------------------------------------------------
# checks.mk : own checks that the sign-off command does not make
# ---------------------------------------------------------------------------

RTL_FILES := $(wildcard rtl/common/*.v) rtl/macro/fakeregfile_128x64.v $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)

.PHONY: check-reset check-reset-bad

# Four-state reset check (Icarus)
check-reset:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/sim.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.v $(RTL_FILES)
	vvp -n build/xcheck/sim.vvp | tee build/xcheck/sim.log
	grep -q "RESET XCHECK PASS" build/xcheck/sim.log

# The same check must reject a copy of the RTL with one control reset removed
check-reset-bad:
	rm -rf build/xcheck_bad
	mkdir -p build/xcheck_bad
	sed -f tests/cases/reset_xcheck_unreset.sed rtl/top/qpc_ingress.v > build/xcheck_bad/qpc_ingress.v
	cmp -s rtl/top/qpc_ingress.v build/xcheck_bad/qpc_ingress.v && { echo "bad case did not apply"; exit 2; } || true
	iverilog -g2012 -o build/xcheck_bad/sim.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.v \
	  $(filter-out rtl/top/qpc_ingress.v,$(RTL_FILES)) build/xcheck_bad/qpc_ingress.v
	vvp -n build/xcheck_bad/sim.vvp | tee build/xcheck_bad/sim.log
	grep -q "RESET XCHECK FAIL" build/xcheck_bad/sim.log

# ---------------------------------------------------------------------------
# Return arbiter against its previous version
# ---------------------------------------------------------------------------

# SymbiYosys with PDR, an unbounded proof for both head-copy depths. A task
# that ends in anything but its expected verdict (an error, a time-out or an
# undecided proof) fails the target.
EQUIV_DIR := build/equiv

.PHONY: check-arbiter-equiv check-arbiter-equiv-bad

check-arbiter-equiv:
	mkdir -p $(EQUIV_DIR)
	rm -f $(EQUIV_DIR)/arbiter_near/status $(EQUIV_DIR)/arbiter_far/status
	sby -f -j 2 scripts/return_arbiter_equiv.sby --prefix $(EQUIV_DIR)/arbiter near far | tee $(EQUIV_DIR)/arbiter.log || true
	grep -q "^PASS" $(EQUIV_DIR)/arbiter_near/status
	grep -q "^PASS" $(EQUIV_DIR)/arbiter_far/status

# The same proof must find a counterexample in a copy with the tie rule changed
check-arbiter-equiv-bad:
	mkdir -p $(EQUIV_DIR)
	sed -f tests/cases/return_arbiter/tie_to_upper.sed rtl/top/qpc_return_pick.v > $(EQUIV_DIR)/qpc_return_pick_bad.v
	cmp -s rtl/top/qpc_return_pick.v $(EQUIV_DIR)/qpc_return_pick_bad.v && { echo "bad case did not apply"; exit 2; } || true
	rm -f $(EQUIV_DIR)/arbiter_near_bad/status $(EQUIV_DIR)/arbiter_far_bad/status
	sby -f -j 2 scripts/return_arbiter_equiv.sby --prefix $(EQUIV_DIR)/arbiter near_bad far_bad | tee $(EQUIV_DIR)/arbiter_bad.log || true
	grep -q "^FAIL" $(EQUIV_DIR)/arbiter_near_bad/status
	grep -q "^FAIL" $(EQUIV_DIR)/arbiter_far_bad/status

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed slice
# ---------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	CHECK_DB=build/slice/results/asap7/qpc_slice/base/3_place.odb \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Each case must make the check fail
check-floorplan-bad:
	! CHECK_DB=build/slice/results/asap7/qpc_slice/base/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan/pin_on_north_edge.tcl \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
	! CHECK_DB=build/slice/results/asap7/qpc_slice/base/3_place.odb \
	  CHECK_SETTINGS="flow/slice/config.mk tests/cases/check_floorplan/routing_to_m7.mk" \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
