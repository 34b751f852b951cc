# REVISION B SOURCES
# The base RTL, testbench and design.json stay as they are. Revision B is a copy with the patches applied,
# rebuilt when the hash of the patches, the base files or this file changes.
ECO_SRC ?= build/eco/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_INPUTS = eco/eco.mk $(ECO_PATCHES) design.json rtl/files.f rtl/models/models.f \
  $(shell cat rtl/files.f rtl/models/models.f 2>/dev/null) $(wildcard tb/*)
ECO_DESIGN = $(ECO_SRC)/design.json
# Fuzz 0 turns every hunk whose context has moved into a reject, and a reject fails the step.
ECO_PATCH = patch -p1 -F0 --batch --forward --no-backup-if-mismatch -r -

.PHONY: eco-src eco-src-case bench-b bench-b-case xcheck-rtl-b

$(ECO_SRC)/inputs.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_INPUTS)

# The design file names the patched copies and takes its runs from the patched run list.
define eco_design_json
import json, sys
base, runs, prefix = sys.argv[1:]
design = json.load(open(base))
moved = lambda path: prefix + "/" + path if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] = [line.strip() for line in open(runs) if line.strip()]
json.dump(design, sys.stdout, indent=2)
print()
endef
export eco_design_json

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DESIGN) $(ECO_SRC)/rtl.f
	mkdir -p $(ECO_SRC)
	cp -R rtl tb $(ECO_SRC)/
	$(ECO_PATCH) -d $(ECO_SRC) -i $(CURDIR)/eco/rtl.patch
	$(ECO_PATCH) -d $(ECO_SRC) -i $(CURDIR)/eco/bench.patch
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/rtl.f
	$(PYTHON) -c "$$eco_design_json" design.json $(ECO_SRC)/tb/runs.txt $(ECO_SRC) > $@.new
	mv $@.new $@

eco-src: $(ECO_DESIGN)

# The patch step must refuse a base whose context has moved: one context line of the RTL patch is
# changed in a scratch copy, and the patch has to fail there.
eco-src-case:
	rm -rf $(ECO_SRC)-case
	mkdir -p $(ECO_SRC)-case
	cp -R rtl $(ECO_SRC)-case/
	sed -i 's/assign fill_grant = fill_here/assign fill_grant  = fill_here/' $(ECO_SRC)-case/rtl/bank_slice.sv
	if $(ECO_PATCH) --dry-run -d $(ECO_SRC)-case -i $(CURDIR)/eco/rtl.patch; then \
	  echo "eco-src-case: the patch applied to a changed base"; exit 1; \
	else \
	  echo "eco-src-case: the changed base is refused as it must be"; \
	fi
	rm -rf $(ECO_SRC)-case

# REVISION B TESTBENCH
ECO_BENCH_DIR ?= build/eco/bench
ECO_BENCH_BIN = $(ECO_BENCH_DIR)/verilator/$(BENCH_TOP)
ECO_BENCH_LIST = $(ECO_BENCH_DIR)/files.f

$(ECO_BENCH_LIST): $(ECO_DESIGN)
	mkdir -p $(@D)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/models/models.f $(ECO_SRC)/rtl/files.f > $@
	printf '$(ECO_SRC)/%s\n' $(BENCH_CELLS) $(BENCH_FILES) >> $@

$(ECO_BENCH_BIN): $(ECO_BENCH_LIST)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(ECO_BENCH_DIR)/verilator -o $(BENCH_TOP) -f $(ECO_BENCH_LIST) > $(ECO_BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(ECO_BENCH_DIR)/verilator.log; exit 1; }

bench-b: private BENCH_RUNS = $(ECO_SRC)/tb/runs.txt
bench-b: $(ECO_BENCH_BIN)
	$(call run_bench,$(ECO_BENCH_BIN),$(ECO_BENCH_DIR)/runs)

# The runs that check the commit priority must fail on the base RTL, where a commit read always beats
# the loads.
ECO_CASE_DIR ?= build/eco/bench-case
ECO_CASE_RUNS = bank_conflict core_reset reg_reset fill_evict load_share

bench-b-case: $(ECO_DESIGN)
	mkdir -p $(ECO_CASE_DIR)/runs
	cat rtl/models/models.f rtl/files.f > $(ECO_CASE_DIR)/files.f
	printf '$(ECO_SRC)/%s\n' $(BENCH_CELLS) $(BENCH_FILES) >> $(ECO_CASE_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(ECO_CASE_DIR)/verilator -o $(BENCH_TOP) -f $(ECO_CASE_DIR)/files.f > $(ECO_CASE_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(ECO_CASE_DIR)/verilator.log; exit 1; }
	for run in $(ECO_CASE_RUNS); do \
	  $(ECO_CASE_DIR)/verilator/$(BENCH_TOP) +test=$$run $(BENCH_PERIOD) > $(ECO_CASE_DIR)/runs/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_CASE_DIR)/runs/$$run.log | tail -1); \
	  case "$$last" in \
	    "BENCH FAIL"*) echo "bench-b-case: $$run fails on the base RTL as it must";; \
	    *) echo "bench-b-case: $$run gives '$$last' on the base RTL"; exit 1;; \
	  esac; \
	done

# FOUR-STATE RESET CHECK ON REVISION B
ECO_XCHECK_DIR ?= build/eco/xcheck

xcheck-rtl-b: $(ECO_DESIGN)
	$(PYTHON) scripts/xcheck.py --bench $(ECO_SRC)/tb/xcheck_tb.sv \
	  --models $(addprefix $(ECO_SRC)/,$(shell cat rtl/models/models.f)) --rtl $(ECO_SRC)/rtl.f \
	  --cells $(ECO_SRC)/$(BENCH_CELLS) --sim "$(SIM_RUN) -f {files} --top {top}" --work $(ECO_XCHECK_DIR)/rtl
