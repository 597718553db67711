# ---------------------------------------------------------------------------
# Makefile : build, verification and sign-off targets of Ifakara-QPC
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
NUM_CORES   ?= 4
SIGNOFF_OUT ?= build/signoff-runs

.PHONY: all help ci signoff signoff-slice signoff-top signoff-top-build signoff-scripts signoff-views clean

all: help

help:
	@echo "model          Murphi protocol models (outside CI)"
	@echo "model-bad      model variants that must fail, each with its expected error"
	@echo "bench          testbench runs on the RTL (Verilator)"
	@echo "slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-eco"
	@echo "top-slice-views top-synth top-floorplan top-place top-cts top-route top-final top-gds"
	@echo "check-reset check-scan-slice check-scan-top check-levels check-views check-arbiter-equiv flat-timing (own checks)"
	@echo "lane-char      delay of a repeated spine lane on M4 and M6 at SS"
	@echo "views          hand-off views of both levels into build/views (SLICE_FINAL, TOP_FINAL)"
	@echo "ci             the checks that run on every landing"
	@echo "signoff        every level to GDS, the sign-off runs, hand-off views and own checks (make -k signoff)"

include mk/stamp.mk
include $(filter-out mk/stamp.mk,$(wildcard mk/*.mk))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level from its committed inputs to GDS, the sign-off command at each
# level, the hand-off views, then the project's own checks. Run as
# 'make -k signoff' so that one failing check does not hide the others.
SLICE_FINAL_DB := build/slice/results/asap7/qpc_slice/eco/6_final.odb

signoff-slice: slice-eco
	signoff run signoff/qpc_slice.toml

signoff-top-build: slice-eco
	$(MAKE) top-slice-views SLICE_DB=$(CURDIR)/$(SLICE_FINAL_DB)
	$(MAKE) top-gds SLICE_DB=$(CURDIR)/$(SLICE_FINAL_DB)

signoff-top: signoff-top-build signoff-slice
	signoff run signoff/qpc_top.toml

signoff-scripts: signoff-top-build
	$(MAKE) check-reset check-reset-bad
	$(MAKE) check-scan-slice check-scan-top check-scan-slice-bad check-scan-top-bad
	$(MAKE) check-levels check-levels-bad
	$(MAKE) flat-timing

signoff-views: signoff-top-build
	$(MAKE) views
	$(MAKE) check-views check-views-bad

signoff: signoff-slice signoff-top signoff-scripts signoff-views

ci:
	bash .ci/run

clean:
	rm -rf build/*
