# ---------------------------------------------------------------------------
# scan.mk : scan shift simulation of the final netlists
# ---------------------------------------------------------------------------

SCAN_SLICE_NETLIST ?= build/slice/results/asap7/qpc_slice/eco/6_final.v
SCAN_TOP_NETLIST   ?= build/top/results/asap7/qpc_top/base/6_final.v
SCAN_DIR           := build/scan

.PHONY: check-scan-slice check-scan-top check-scan-slice-bad check-scan-top-bad

check-scan-slice:
	bash scripts/scan_shift.sh slice $(SCAN_DIR)/slice $(SCAN_SLICE_NETLIST)

check-scan-top:
	bash scripts/scan_shift.sh top $(SCAN_DIR)/top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# Each copy has one flop cut out of a chain, and the check must report it
check-scan-slice-bad:
	rm -rf $(SCAN_DIR)/slice_bad
	mkdir -p $(SCAN_DIR)/cases
	python3 tests/cases/scan_shift/skip_flop.py $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/cases/qpc_slice.v
	bash scripts/scan_shift.sh slice $(SCAN_DIR)/slice_bad $(SCAN_DIR)/cases/qpc_slice.v || true
	grep -qx "SCAN SHIFT FAIL" $(SCAN_DIR)/slice_bad/sim.log

check-scan-top-bad:
	rm -rf $(SCAN_DIR)/top_bad
	mkdir -p $(SCAN_DIR)/cases
	python3 tests/cases/scan_shift/skip_flop.py $(SCAN_TOP_NETLIST) $(SCAN_DIR)/cases/qpc_top.v
	bash scripts/scan_shift.sh top $(SCAN_DIR)/top_bad $(SCAN_DIR)/cases/qpc_top.v $(SCAN_SLICE_NETLIST) || true
	grep -qx "SCAN SHIFT FAIL" $(SCAN_DIR)/top_bad/sim.log
