# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

# COMMAND LINES
# A layout step is a Tcl script of OpenROAD commands: $(PNR_RUN) flow/step.tcl
PNR_RUN = $(PNR) -threads 4 -exit
# A simulation takes a file list and a top: $(SIM_RUN) -f FILES --top TOP
SIM_RUN = $(SIM) sim --threads 4
SIM_VERILATE = $(SIM) verilate
# Gate netlists run from X on the kit's cell models, without their specify blocks. Scripts fill in the
# file list and the top.
SIM_GATES = $(SIM_RUN) -nospecify -f {files} --top {top}
EQUIV_RUN = $(PYTHON) tools/eqcheck.py --synth "$(SYNTH)" --equiv "$(EQUIV)"

# HOOKS
# Steps of the router's own, which the layout scripts call by these names.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export POST_ROUTE_TCL ?= $(TOOLS_DIR)/post_route.tcl
export PRE_GLOBAL_ROUTE_TCL ?= $(TOOLS_DIR)/pre_global_route.tcl
export ECO_POST_ROUTE_TCL ?= $(TOOLS_DIR)/eco_post_route.tcl

# REPORTS
# Power on a test's activity, which the router simulates from the test's port dump (flow/reports.mk).
POWER_ACTIVITY_TCL ?= $(TOOLS_DIR)/power_activity.tcl

# REPAIR OPTIONS
# Options of the router's own setup repair, which the tree and global route stages pass on. Without -few_cells
# the repair sizes and buffers the whole netlist for the few endpoints that fail: at the tree stage of release
# 1.3 that added 9,836 buffers and resized 47,568 cells for 16 endpoints, most of them on paths that met by far.
export TREE_REPAIR_OPTIONS   ?= -few_cells
export GROUTE_REPAIR_OPTIONS ?= -few_cells

# FOLDERS
TOP ?= swiftlet_stb
RTL_FILES ?= rtl/files.f
SYNTH_DIR ?= build/flow/synth
EQUIV_DIR ?= build/flow/eq
# Absolute, so that the flow's own name for the netlist finds this rule.
SYNTH_NETLIST = $(abspath $(SYNTH_DIR))/$(TOP).synth.v

# SYNTHESIS
# The stamp holds a hash of the inputs and changes only with their content.
# A speed grade names its own functional constraints.
export SYNTH_SDC ?= constraints/$(TOP).func.sdc
export TIMING_SDC_PREFIX ?= constraints/$(TOP)
SYNTH_INPUTS = $(RTL_FILES) $(shell cat $(RTL_FILES)) $(SYNTH_SDC) tools/synth.tcl
$(SYNTH_DIR)/synth.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(RTL_FILES) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1

synth: $(SYNTH_NETLIST)

# Unplaced timing of the synthesized netlist in both modes, wires by pin load alone.
synth-timing: $(SYNTH_NETLIST)
	for mode in func shift; do \
	  TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_MODE=$$mode TIMING_OUTPUT=$(SYNTH_DIR)/$(TOP).$$mode \
	  $(PNR_RUN) tools/synth_timing.tcl > $(SYNTH_DIR)/timing.$$mode.log 2>&1 || exit 1; \
	done

# EQUIVALENCE
# Any netlist of the block against the RTL: make equiv EQUIV_NETLIST=path
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
equiv: $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --files $(RTL_FILES) --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR) \
	  $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME))

# SCAN SHIFT
# A pattern through every chain of the stitched netlist, and once through a chain cut on purpose, which
# must fail.
SCAN_DIR ?= build/flow/scan
SCAN_NETLIST ?= $(RESULTS_DIR)/place.v
SCAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.tsv
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  --models $(wildcard rtl/models/*.sv) --sim "$(SIM_GATES)"

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --work $(SCAN_DIR)/shift
	if $(SCAN_SHIFT) --work $(SCAN_DIR)/cut --cut tests/cases/scan_chain_cut.txt > $(SCAN_DIR)/cut.log 2>&1; then \
	  echo "scan shift: the cut chain passed"; exit 1; \
	else \
	  echo "scan shift: the cut chain fails as it must"; \
	fi

.PHONY: synth synth-timing equiv scan-shift

# PRESENCE
# CI fails here, before any step, when a tool or the kit's platform is missing.
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools: the ASAP7 platform is missing"; exit 1; }
	@$(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIM) --version

.PHONY: tools-present

# REPORT PATTERNS
# The global router states the overflow of its first routes only in its log.
FIRST_ROUTES_PATTERN = Overflow of the first routes: ([0-9]+) tracks on ([0-9]+) gcell edges
