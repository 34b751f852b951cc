# Swiftlet-STB block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/swiftlet_stb.toml

.PHONY: help ci signoff-function signoff-early check-flow

help:
	@echo "make ci          lock, design and bench checks, the flow through placement, equivalence, early sign-off"
	@echo "make model       protocol models (outside CI)"
	@echo "make bench       all testbench runs on the RTL"
	@echo "make place       synthesis, floorplan, power grid, scan and placement"
	@echo "make picture     layout picture of the placed block"

# FUNCTION
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# EARLY TIMING AND TAPS ON THE PLACED DEF
signoff-early: $(RESULTS_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place.def --out build/signoff/early

# CI
ci:
	$(PYTHON) scripts/ci.py
