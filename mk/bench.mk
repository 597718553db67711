# ---------------------------------------------------------------------------
# bench.mk : Verilator build and runs of the top-level testbench
# ---------------------------------------------------------------------------

BENCH_DIR     := build/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/Vqpc_top_tb
BENCH_RTL      = $(wildcard rtl/common/*.v) rtl/macro/fakeregfile_128x64.v $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
BENCH_TB      := tb/qpc_tb_pkg.sv tb/qpc_top_tb.sv
BENCH_PERIOD  := 0.84

# One run per line, with the plusargs of the sign-off configuration
BENCH_RUNS := \
  "+test=workload" \
  "+test=random +seed=1" \
  "+test=random +seed=2" \
  "+test=random +seed=3" \
  "+test=collide" \
  "+test=miss" \
  "+test=pressure" \
  "+test=apb" \
  "+test=reset_core +verilator+rand+reset+2" \
  "+test=reset_apb +verilator+rand+reset+2" \
  "+test=reset_both +verilator+rand+reset+2"

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -O1 -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module qpc_top_tb --Mdir $(BENCH_DIR)/obj -o Vqpc_top_tb \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(sed -n '/^- /q; /^FIGURE /d; /^SIGNOFF /d; /^$$/d; p' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    printf "PASS %-44s %6.1f s  %s\n" $$name $$seconds "$$(grep '^FIGURE' $$log | sed 's/FIGURE //' | tr '\n' ' ')"; \
	  else \
	    printf "FAIL %-44s %6.1f s  see %s\n" $$name $$seconds $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
