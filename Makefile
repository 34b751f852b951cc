# Swiftlet-STB block build
SHELL := /bin/bash
.DEFAULT_GOAL := help

# SPEED GRADES
# GRADE=1ghz builds the 1 GHz grade with the same targets, from flow/grade_1ghz.mk.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/reports.mk
include tb/bench.mk
include eco/eco.mk
include flow/eco.mk
include flow/masks.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/swiftlet_stb.toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_EARLY_OUT ?= build/signoff/early
# The DRC deck runs on about 120 windows of the die, one job each.
SIGNOFF_JOBS ?= 8

.PHONY: help ci ci-verdict-cases signoff signoff-run signoff-run-b signoff-function signoff-early check-flow

help:
	@echo "make ci          lock, design and bench checks, the flow through placement, equivalence, early sign-off"
	@echo "make model       protocol models (outside CI)"
	@echo "make bench       all testbench runs on the RTL"
	@echo "make place       synthesis, floorplan, power grid, scan and placement"
	@echo "make picture     layout picture of the placed block"
	@echo "make views       the routed block and its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff     the layout, the own checks and the whole sign-off run in both modes"

# FUNCTION
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

# EARLY TIMING AND TAPS ON THE PLACED DEF
signoff-early: $(RESULTS_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 6 --early $(RESULTS_DIR)/place.def --out $(SIGNOFF_EARLY_OUT)

# CI
ci:
	$(PYTHON) scripts/ci.py

# The suite's judgement of a sign-off log must refuse a log without a verdict, an open run and a partial
# run with a failed check, and pass a signed-off one.
ci-verdict-cases:
	@status=0; \
	for case in no_verdict:full open:full partial_failed:partial; do \
	  log=tests/cases/signoff_log_$${case%%:*}.log; \
	  if $(PYTHON) scripts/ci.py --judge $$log --kind $${case##*:}; then echo "$$log: passed, must not"; status=1; fi; \
	done; \
	$(PYTHON) scripts/ci.py --judge tests/cases/signoff_log_pass.log --kind full || status=1; \
	exit $$status

# MORE SEEDS
# The twelve released runs leave the sign-off's control mutant 103 alive: slot 2 of the snoop unit never counts
# its wait, so a snoop held there is never NACKed at the timeout. Fourteen more seeds of the random run, from the
# released testbench, must pass on the RTL and fail on a copy of it with that mutant.
SEEDS_CASE_DIR = build/seeds-case
bench-seeds: BENCH_RUNS = tests/bench_seeds.txt
bench-seeds: $(BENCH_BIN)
	$(call run_bench,$(BENCH_BIN),$(BENCH_DIR)/seeds)

bench-seeds-case:
	@rm -rf $(SEEDS_CASE_DIR); mkdir -p $(SEEDS_CASE_DIR)
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(SEEDS_CASE_DIR)
	@sed -E -f tests/cases/mutant_slot2_timeout.sed rtl/snoop_ctrl.sv > $(SEEDS_CASE_DIR)/rtl/snoop_ctrl.sv
	@if cmp -s rtl/snoop_ctrl.sv $(SEEDS_CASE_DIR)/rtl/snoop_ctrl.sv; then echo "seeds case: the mutant did not apply"; exit 1; fi
	@if $(MAKE) --no-print-directory -C $(SEEDS_CASE_DIR) bench-seeds > $(SEEDS_CASE_DIR)/seeds.log 2>&1; then \
	  echo "seeds case: the mutant passed"; exit 1; \
	else \
	  grep 'FAIL' $(SEEDS_CASE_DIR)/seeds.log | head -n 4; echo "seeds case: the mutant fails as it must"; \
	fi

.PHONY: bench-seeds bench-seeds-case

# SIGN-OFF
# Every check runs, whatever an earlier one found, and the closing count says how many failed.
signoff:
	$(PYTHON) scripts/ci.py --suite signoff

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

# Revision B, the ECO on the frozen base, with its own configuration.
SIGNOFF_CONFIG_B = signoff/swiftlet_stb_eco.toml
signoff-run-b: $(ECO_GDS) $(ECO_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) --out build/signoff/revision_b

# THE 1 GHZ GRADE
# make grade-TARGET runs TARGET on the grade, for example grade-place, grade-views or grade-signoff-run.
# The base's exported paths are taken out of the environment, so that none reaches the grade's make.
GRADE_PATHS = RESULTS_DIR SYNTH_NETLIST_FILES SDC_FILE SDC_PREFIX SCAN_CHAINS SYNTH_SDC TIMING_SDC_PREFIX
grade-%:
	@env $(foreach name,$(GRADE_PATHS),-u $(name)) $(MAKE) --no-print-directory GRADE=1ghz $*

# FLOW CHECKS ON THE PLACED DATABASE
# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, in both modes.
check-flow: $(RESULTS_DIR)/place.odb
	for mode in func shift; do \
	  FLOW_INPUT_DB=$(RESULTS_DIR)/place.odb SDC_FILE=$(SDC_PREFIX).$$mode.sdc \
	    $(PNR_RUN) flow/check_flow.tcl > $(RESULTS_DIR)/check_flow.$$mode.log 2>&1; \
	  $(PYTHON) scripts/check_flow_log.py $(RESULTS_DIR)/check_flow.$$mode.log || exit 1; \
	done
