# ---------------------------------------------------------------------------
# checks.mk : own checks that the sign-off command does not make
# ---------------------------------------------------------------------------

RTL_FILES := $(wildcard rtl/common/*.v) rtl/macro/fakeregfile_128x64.v $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)

.PHONY: check-reset check-reset-bad

# Four-state reset check (Icarus)
check-reset:
	mkdir -p build/xcheck
	iverilog -g2005 -o build/xcheck/sim.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.v $(RTL_FILES)
	vvp -n build/xcheck/sim.vvp | tee build/xcheck/sim.log
	grep -q "RESET XCHECK PASS" build/xcheck/sim.log

# The same check must reject a copy of the RTL with one control reset removed
check-reset-bad:
	rm -rf build/xcheck_bad
	mkdir -p build/xcheck_bad
	sed -f tests/cases/reset_xcheck_unreset.sed rtl/top/qpc_ingress.v > build/xcheck_bad/qpc_ingress.v
	cmp -s rtl/top/qpc_ingress.v build/xcheck_bad/qpc_ingress.v && { echo "bad case did not apply"; exit 2; } || true
	iverilog -g2005 -o build/xcheck_bad/sim.vvp -s reset_xcheck_tb scripts/reset_xcheck_tb.v \
	  $(filter-out rtl/top/qpc_ingress.v,$(RTL_FILES)) build/xcheck_bad/qpc_ingress.v
	vvp -n build/xcheck_bad/sim.vvp | tee build/xcheck_bad/sim.log
	grep -q "RESET XCHECK FAIL" build/xcheck_bad/sim.log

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
