ifeq ($(origin FLOW_ROOT),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# REPORTS
# Both reports read a finished build and never start a stage of it.
REPORTS_DIR      ?= $(RESULTS_DIR)/reports
GROWTH_DB        ?= $(RESULTS_DIR)/final.odb
GROWTH_REFERENCE ?= $(RESULTS_DIR)/floorplan.v
CONGESTION_DB    ?= $(RESULTS_DIR)/cts.odb
# The pattern that finds the overflow of the first routes in the router's log
# is kept with the tools. Without it the congestion report fails.
FIRST_ROUTES_PATTERN ?=

report_run = cd $(FLOW_ROOT) && NUM_CORES=4 REPORTS_DIR=$(REPORTS_DIR) $(1) \
  $(PNR_RUN) $(FLOW_ROOT)/flow/$(2).tcl > $(REPORTS_DIR)/$(2).log 2>&1 \
  || (tail -n 20 $(REPORTS_DIR)/$(2).log; exit 1)
need_file = test -f $(1) || { echo "reports: $(1) is missing"; exit 1; }

.PHONY: report-growth report-congestion

# CELL GROWTH
report-growth:
	@$(call need_file,$(GROWTH_DB))
	@$(call need_file,$(GROWTH_REFERENCE))
	@mkdir -p $(REPORTS_DIR)
	@$(call report_run,FLOW_INPUT_DB=$(GROWTH_DB),report_growth)
	$(PYTHON) $(FLOW_ROOT)/scripts/growth_table.py --cells $(REPORTS_DIR)/growth_cells.tsv \
	  --masters $(REPORTS_DIR)/growth_masters.tsv --reference $(GROWTH_REFERENCE) \
	  --out $(REPORTS_DIR)/growth.txt

# CONGESTION
# The global route runs on a copy of the clock-tree database, with a report
# after every congestion round.
report-congestion:
	@$(call need_file,$(CONGESTION_DB))
	@mkdir -p $(REPORTS_DIR)
	cp $(CONGESTION_DB) $(REPORTS_DIR)/cts.odb
	rm -f $(REPORTS_DIR)/congestion*.rpt
	@$(call report_run,FLOW_INPUT_DB=$(REPORTS_DIR)/cts.odb CONGESTION_REPORT_NAME=congestion,report_congestion)
	$(PYTHON) $(FLOW_ROOT)/scripts/congestion_table.py --log $(REPORTS_DIR)/report_congestion.log \
	  --name $(REPORTS_DIR)/congestion.rpt --floorplan $(REPORTS_DIR)/congestion_floorplan.tsv \
	  --nets $(REPORTS_DIR)/congestion_nets.tsv --mouth-depth $(PIN_CHANNEL_WIDTH) \
	  --first-routes '$(FIRST_ROUTES_PATTERN)' --out $(REPORTS_DIR)/congestion.txt

# PATHS BY CLASS
# The worst setup path of each of the PATHS_COUNT worst endpoints at SS in functional mode, sorted into the
# block's path classes with the shares of macro, cell and wire delay. Parasitics are estimated from the
# placement up to the clock tree and from the global route after it; clocks propagate from the tree on.
PATHS_DB    ?= $(RESULTS_DIR)/place.odb
PATHS_COUNT ?= 20000
paths_name   = $(basename $(notdir $(PATHS_DB)))
paths_placed = $(filter place.odb cts.odb,$(notdir $(PATHS_DB)))
paths_tree   = $(filter-out place.odb,$(notdir $(PATHS_DB)))

.PHONY: report-paths
report-paths:
	@$(call need_file,$(PATHS_DB))
	@mkdir -p $(REPORTS_DIR)
	@cd $(FLOW_ROOT) && NUM_CORES=4 FLOW_INPUT_DB=$(PATHS_DB) PATHS_COUNT=$(PATHS_COUNT) \
	  PATHS_PARASITICS=$(if $(paths_placed),placement,global_routing) PATHS_CLOCK_BUILT=$(if $(paths_tree),1,0) \
	  PATHS_FILE=$(REPORTS_DIR)/paths_$(paths_name).tsv \
	  $(PNR_RUN) $(FLOW_ROOT)/flow/report_paths.tcl > $(REPORTS_DIR)/paths_$(paths_name).log 2>&1 \
	  || (tail -n 20 $(REPORTS_DIR)/paths_$(paths_name).log; exit 1)
	$(PYTHON) $(FLOW_ROOT)/scripts/path_classes.py $(REPORTS_DIR)/paths_$(paths_name).tsv \
	  --title "$(DESIGN_NAME) $(if $(GRADE),grade $(GRADE),base): worst setup paths at SS, $(paths_name) database" \
	  --out $(REPORTS_DIR)/paths_$(paths_name).txt

# DETOURS
# Routed length of the signal nets against the half-perimeter of their pins, over all nets and over the nets
# of the worst setup paths of the global route's table (make report-paths PATHS_DB=.../groute.odb first).
DETOURS_DEF   ?= $(RESULTS_DIR)/final/$(DESIGN_NAME).def
DETOURS_PATHS ?= $(REPORTS_DIR)/paths_groute.tsv

.PHONY: report-detours
report-detours:
	@$(call need_file,$(DETOURS_DEF))
	@$(call need_file,$(DETOURS_PATHS))
	$(PYTHON) $(FLOW_ROOT)/scripts/detours.py $(DETOURS_DEF) --paths $(DETOURS_PATHS) \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --out $(REPORTS_DIR)/detours.txt

# REPAIR CELLS
# Cells that each repairing stage added, found by name in the stage netlists, with the net that they serve
# and the sign-off slack of the path through it. The slack comes from the routed database on the slow
# corner's extracted wires (SLACK_SPEF, for instance a sign-off run's parasitics/SS.spef).
REPAIR_DB     ?= $(RESULTS_DIR)/route.odb
SLACK_SPEF    ?=
REPAIR_STAGES ?= place cts groute route

.PHONY: report-repair-cells
report-repair-cells:
	@$(call need_file,$(REPAIR_DB))
	@$(call need_file,$(SLACK_SPEF))
	@mkdir -p $(REPORTS_DIR)
	@$(call report_run,FLOW_INPUT_DB=$(REPAIR_DB) SLACK_SPEF=$(SLACK_SPEF),report_cell_slack)
	$(PYTHON) $(FLOW_ROOT)/scripts/repair_cells.py --slack $(REPORTS_DIR)/cell_slack.tsv \
	  $(foreach stage,$(REPAIR_STAGES),--stage $(stage)=$(RESULTS_DIR)/$(stage).v) \
	  --out $(REPORTS_DIR)/repair_cells.txt

# STANDARD-CELL POWER BY CLASS
# The per-instance power of a routed database at TT, on the activity of a test, sorted into classes of cell
# beside the sign-off workload's table. The test's port dump is taken with the simulator at the core period of
# POWER_SDC, and the router plays it through the netlist. Its script is kept with the tools (POWER_ACTIVITY_TCL).
POWER_DB            ?= $(RESULTS_DIR)/final.odb
POWER_SDC           ?= $(SDC_FILE)
POWER_TEST          ?= +test=random +seed=1
POWER_VCD           ?= $(REPORTS_DIR)/power_random.vcd
POWER_SCOPE         ?= swiftlet_stb_tb/dut
# Empty: the database is extracted with the platform's rules. Else a typical SPEF of the same database.
POWER_SPEF          ?=
POWER_TABLE         ?= $(REPORTS_DIR)/power_random.tsv
POWER_SIGNOFF_TABLE ?= $(FLOW_ROOT)/$(SIGNOFF_OUT)/power/instances.tsv
POWER_ACTIVITY_TCL  ?=
POWER_CASES          = $(FLOW_ROOT)/tests/cases/power_table_truncated.tsv
power_title          = $(DESIGN_NAME) $(if $(GRADE),grade $(GRADE),base)
power_vcd_log        = $(basename $(POWER_VCD))_test.log

.PHONY: report-power-vcd report-power-random report-power-classes report-power-classes-case

# The bench's file list comes from an include that is read after this one, so it is made from the recipe.
report-power-vcd:
	@$(MAKE) --no-print-directory $(BENCH_LIST)
	@$(call need_file,$(POWER_SDC))
	@mkdir -p $(dir $(POWER_VCD))
	@rm -f $(POWER_VCD)
	@period=$$(awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 / 1000 }' $(POWER_SDC)); \
	test -n "$$period" || { echo "reports: no period of clk in $(POWER_SDC)"; exit 1; }; \
	cd $(FLOW_ROOT) && $(SIM_RUN) -f $(BENCH_LIST) $(FLOW_ROOT)/flow/port_dump.sv --top $(BENCH_TOP) --top port_dump \
	  $(POWER_TEST) +period_ns=$$period +vcd=$(POWER_VCD) > $(power_vcd_log) 2>&1 || { tail -n 20 $(power_vcd_log); exit 1; }; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(power_vcd_log) | tail -n 1); \
	test "$$last" = "BENCH PASS" || { echo "reports: the test $(POWER_TEST) did not pass"; exit 1; }; \
	test -s $(POWER_VCD) || { echo "reports: the test wrote no $(POWER_VCD)"; exit 1; }; \
	echo "$(POWER_VCD): $(POWER_TEST) at $$period ns"

report-power-random:
	@test -n "$(POWER_ACTIVITY_TCL)" || { echo "reports: POWER_ACTIVITY_TCL is not set"; exit 1; }
	@$(call need_file,$(POWER_DB))
	@$(call need_file,$(POWER_SDC))
	@$(call need_file,$(POWER_VCD))
	@$(if $(POWER_SPEF),$(call need_file,$(POWER_SPEF)))
	@mkdir -p $(REPORTS_DIR) $(dir $(POWER_TABLE))
	@rm -f $(POWER_TABLE)
	@cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(POWER_DB) SDC_FILE=$(POWER_SDC) POWER_VCD=$(POWER_VCD) \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_SPEF=$(POWER_SPEF) POWER_TABLE=$(POWER_TABLE) \
	  $(PNR_RUN) $(POWER_ACTIVITY_TCL) > $(basename $(POWER_TABLE)).log 2>&1 \
	  || (tail -n 20 $(basename $(POWER_TABLE)).log; exit 1)
	@grep '^power activity:' $(basename $(POWER_TABLE)).log || { echo "reports: no pin activity count"; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/scripts/power_classes.py $(POWER_TABLE) --out $(basename $(POWER_TABLE)).txt \
	  --title "$(power_title): standard-cell power at TT on $(POWER_TEST)"

report-power-classes:
	@$(call need_file,$(POWER_SIGNOFF_TABLE))
	@$(call need_file,$(POWER_TABLE))
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/power_classes.py $(POWER_SIGNOFF_TABLE) $(POWER_TABLE) \
	  --names "sign-off workload" "$(POWER_TEST)" --out $(REPORTS_DIR)/power_classes.txt \
	  --title "$(power_title): standard-cell power at TT by class of cell"

# The registers' share of the sign-off workload's table, by unit and by whether a clock gate feeds their clock,
# with the count of registers whose output seldom switches (scripts/register_power.py).
POWER_NETLIST ?= $(basename $(POWER_DB)).v
.PHONY: report-register-power
report-register-power:
	@$(call need_file,$(POWER_SIGNOFF_TABLE))
	@$(call need_file,$(POWER_NETLIST))
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/register_power.py --table $(POWER_SIGNOFF_TABLE) --netlist $(POWER_NETLIST) \
	  --out $(REPORTS_DIR)/register_power.txt --title "$(power_title): registers' power at TT on the sign-off workload"

# A table cut off inside its last line must be refused, and the same table without that line read.
report-power-classes-case:
	@mkdir -p $(REPORTS_DIR)/cases
	@status=0; \
	for case in $(POWER_CASES); do \
	  name=$$(basename $$case .tsv); \
	  if $(PYTHON) $(FLOW_ROOT)/scripts/power_classes.py $$case > $(REPORTS_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: not refused"; status=1; \
	  else \
	    echo "$$name: refused, $$(tail -n 1 $(REPORTS_DIR)/cases/$$name.log)"; \
	  fi; \
	  head -n -1 $$case > $(REPORTS_DIR)/cases/$$name.whole.tsv; \
	  $(PYTHON) $(FLOW_ROOT)/scripts/power_classes.py $(REPORTS_DIR)/cases/$$name.whole.tsv > /dev/null \
	    || { echo "$$name: refused without its last line"; status=1; }; \
	done; exit $$status
