# ---------------------------------------------------------------------------
# Makefile : build, verification and sign-off targets of Ifakara-QPC
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
NUM_CORES   ?= 4
SIGNOFF_OUT ?= build/signoff-runs

.PHONY: all help ci signoff signoff-slice signoff-top early clean

all: help

help:
	@echo "model          Murphi protocol models (outside CI)"
	@echo "bench          testbench runs on the RTL (Verilator)"
	@echo "slice-synth slice-floorplan slice-place"
	@echo "top-synth top-floorplan top-place"
	@echo "ci             the checks that run on every landing"
	@echo "signoff        every level from a clean build, then the sign-off runs"

include mk/stamp.mk
include $(filter-out mk/stamp.mk,$(wildcard mk/*.mk))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-slice:
	signoff run signoff/qpc_slice.toml

signoff-top:
	signoff run signoff/qpc_top.toml

signoff: signoff-slice signoff-top

ci:
	bash .ci/run

clean:
	rm -rf build/*
