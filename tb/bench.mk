# TESTBENCH
BENCH_DIR ?= build/bench
BENCH_TOP = swiftlet_stb_tb
BENCH_FILES = tb/stb_ref_model.sv tb/swiftlet_stb_tb.sv
# The kit's clock gate model needs timing checks to drive its clock, so the own runs use a plain one.
BENCH_CELLS = tb/kit_cells.sv
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=1.111
BENCH_BIN = $(BENCH_DIR)/verilator/$(BENCH_TOP)
BENCH_LIST = $(BENCH_DIR)/files.f
BENCH_SOURCES = $(shell cat rtl/models/models.f rtl/files.f 2>/dev/null) $(BENCH_CELLS) $(BENCH_FILES)

.PHONY: bench bench-sim

$(BENCH_LIST): rtl/files.f rtl/models/models.f tb/bench.mk
	mkdir -p $(BENCH_DIR)
	cat rtl/models/models.f rtl/files.f > $@
	printf '%s\n' $(BENCH_CELLS) $(BENCH_FILES) >> $@

$(BENCH_BIN): $(BENCH_LIST) $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -f $(BENCH_LIST) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

# run_bench(command, log folder): a run passes when its last bench line is BENCH PASS
define run_bench
	@mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args $(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	    printf '%-24s pass %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $(2)/$$name.log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $(2)/$$name.log | grep -v 'cycles' | sed 's/^/    /'; \
	done < $(BENCH_RUNS); \
	printf 'total %.1f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed
endef

bench: $(BENCH_BIN)
	$(call run_bench,$(BENCH_BIN),$(BENCH_DIR)/runs)

bench-sim: $(BENCH_LIST)
	$(call run_bench,$(SIM_RUN) -f $(BENCH_LIST) --top $(BENCH_TOP),$(BENCH_DIR)/sim-runs)

# FOUR-STATE RESET CHECK
# The block idles from every flop unknown, on the RTL and on a gate netlist, and no control output may be
# unknown once the reset has ended. Each bad input must make the check fail on the output that it names.
XCHECK_DIR ?= build/xcheck
XCHECK_NETLIST ?= build/flow/place.v
XCHECK = $(PYTHON) scripts/xcheck.py --bench tb/xcheck_tb.sv --models $(shell cat rtl/models/models.f)
XCHECK_RTL = $(XCHECK) --rtl rtl/files.f --cells $(BENCH_CELLS) --sim "$(SIM_RUN) -f {files} --top {top}"
XCHECK_GATES = $(XCHECK) --netlist $(XCHECK_NETLIST) --sim "$(SIM_GATES)"

xcheck-rtl:
	$(XCHECK_RTL) --work $(XCHECK_DIR)/rtl

xcheck-netlist: $(XCHECK_NETLIST)
	$(XCHECK_GATES) --work $(XCHECK_DIR)/netlist

xcheck-cases: $(XCHECK_NETLIST)
	$(XCHECK_RTL) --work $(XCHECK_DIR)/rtl_case --case tests/cases/xcheck_snoop_credit_reset.sed
	$(XCHECK_GATES) --work $(XCHECK_DIR)/netlist_case --case tests/cases/xcheck_link_up_open.txt

.PHONY: xcheck-rtl xcheck-netlist xcheck-cases
