ifeq ($(origin FLOW_ROOT),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# LAYOUT CHECKS
# Utilization, Vt mix, pin sides and macro orientation on a DEF, and the
# clock trees of a database at both corners.
LAYOUT_CHECK_DIR ?= $(FLOW_ROOT)/build/layoutcheck
LAYOUT_CASES_DIR  = $(LAYOUT_CHECK_DIR)/cases
LAYOUT_DEF       ?= $(RESULTS_DIR)/final/$(DESIGN_NAME).def
CLOCK_DB         ?= $(RESULTS_DIR)/route.odb
CLOCK_SPEF       ?=
# A netlist edit leaves the routed metal open or shorted, which extraction
# refuses, so the clock cases start from the placed tree.
CLOCK_CASE_DEF   ?= $(RESULTS_DIR)/cts.def
CLOCK_CASE_NETLIST ?= $(basename $(CLOCK_CASE_DEF)).v

CHECK_LAYOUT = $(PYTHON) $(FLOW_ROOT)/scripts/check_layout.py --platform $(PLATFORM_DIR)

# A DEF goes in with the netlist written beside it, a database as it is.
clock_input = $(if $(filter %.def,$(1)),CLOCK_DEF=$(1) CLOCK_NETLIST=$(basename $(1)).v,FLOW_INPUT_DB=$(1))
clock_run = cd $(FLOW_ROOT) && NUM_CORES=4 $(1) $(PNR_RUN) $(FLOW_ROOT)/flow/clock_report.tcl

# The clock bounds of a case come from its own copy of the settings.
setting_of = $$(sed -n -E 's/^(export +)?$(1) *[:?]?= *//p' $$settings | tail -n 1)
clock_bounds = $(foreach name,CTS_MAX_SKEW REG_CLOCK_MAX_SKEW MACRO_CLOCK_EARLY MACRO_CLOCK_EARLY_FF,$(name)=$(call setting_of,$(name)))

# A case is rejected by the items whose failure differs from the baseline's.
# An item that already fails on the unedited input, such as utilization in
# run R2, still rejects a case when the edit changes its figure.
case_verdict = items=$$(grep '^FAIL' $(1) | grep -vxF -f $(2) | cut -d: -f1 | cut -c6- | sort -u | paste -sd ' ' -); \
  if [ -n "$$items" ]; then \
    echo "$$name: rejected by $$items"; \
    for item in $$items; do grep -m 1 "^FAIL $$item:" $(1) | cut -c1-240 | sed 's/^/  /'; done; \
  else echo "$$name: not rejected"; status=1; fi

.PHONY: check-layout check-clock check-layout-cases
check-layout:
	$(CHECK_LAYOUT) --settings $(SETTINGS_FILES) -- $(LAYOUT_DEF)

check-clock:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@$(call clock_run,$(call clock_input,$(CLOCK_DB)) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK_DIR=$(LAYOUT_CHECK_DIR)) \
	  > $(LAYOUT_CHECK_DIR)/clock.log 2>&1; status=$$?; \
	grep -E '^(clock report|PASS|FAIL|clock_report)' $(LAYOUT_CHECK_DIR)/clock.log; \
	grep -q '^clock_report: 0 failed' $(LAYOUT_CHECK_DIR)/clock.log || status=1; \
	if ! grep -q '^clock_report:' $(LAYOUT_CHECK_DIR)/clock.log; then tail -n 20 $(LAYOUT_CHECK_DIR)/clock.log; fi; \
	exit $$status

# Every case is a small edit of the DEF, of its netlist or of the settings,
# and the check must reject it with a failure that the unedited input does
# not show. Cases named layout_clock_* go to the clock report, the others to
# the layout check.
check-layout-cases:
	@rm -rf $(LAYOUT_CASES_DIR); mkdir -p $(LAYOUT_CASES_DIR)
	@status=0; \
	$(CHECK_LAYOUT) --settings $(FLOW_ROOT)/flow/flow.mk -- $(LAYOUT_DEF) > $(LAYOUT_CASES_DIR)/baseline.log 2>&1; \
	grep '^FAIL' $(LAYOUT_CASES_DIR)/baseline.log > $(LAYOUT_CASES_DIR)/baseline.fail; \
	if grep -q '^FAIL input' $(LAYOUT_CASES_DIR)/baseline.log || ! grep -q '^check_layout:' $(LAYOUT_CASES_DIR)/baseline.log; then \
	  echo "layout baseline: unreadable"; cat $(LAYOUT_CASES_DIR)/baseline.log; status=1; \
	fi; \
	for edit in $(FLOW_ROOT)/tests/cases/layout_*.sed; do \
	  name=$$(basename $$edit .sed); \
	  case $$name in layout_clock_*) continue ;; esac; \
	  def=$(LAYOUT_DEF); settings=$(FLOW_ROOT)/flow/flow.mk; \
	  case $$name in \
	    *_settings) sed -E -f $$edit $$settings > $(LAYOUT_CASES_DIR)/$$name.mk; \
	                settings=$(LAYOUT_CASES_DIR)/$$name.mk ;; \
	    *) sed -E -f $$edit $$def > $(LAYOUT_CASES_DIR)/$$name.def; \
	       def=$(LAYOUT_CASES_DIR)/$$name.def ;; \
	  esac; \
	  $(CHECK_LAYOUT) --settings $$settings --floorplan $(FLOW_ROOT)/flow/floorplan.tcl $$def \
	    > $(LAYOUT_CASES_DIR)/$$name.log 2>&1; \
	  $(call case_verdict,$(LAYOUT_CASES_DIR)/$$name.log,$(LAYOUT_CASES_DIR)/baseline.fail); \
	done; \
	settings=$(FLOW_ROOT)/flow/flow.mk; \
	$(call clock_run,CLOCK_DEF=$(CLOCK_CASE_DEF) CLOCK_NETLIST=$(CLOCK_CASE_NETLIST) CLOCK_WORK_DIR=$(LAYOUT_CASES_DIR) $(clock_bounds)) \
	  > $(LAYOUT_CASES_DIR)/clock_baseline.log 2>&1; \
	grep '^FAIL' $(LAYOUT_CASES_DIR)/clock_baseline.log > $(LAYOUT_CASES_DIR)/clock_baseline.fail; \
	if ! grep -q '^clock_report:' $(LAYOUT_CASES_DIR)/clock_baseline.log; then \
	  echo "clock baseline: the report did not finish"; tail -n 20 $(LAYOUT_CASES_DIR)/clock_baseline.log; status=1; \
	fi; \
	for edit in $(FLOW_ROOT)/tests/cases/layout_clock_*.sed; do \
	  name=$$(basename $$edit .sed); \
	  netlist=$(CLOCK_CASE_NETLIST); settings=$(FLOW_ROOT)/flow/flow.mk; \
	  case $$name in \
	    *_settings) sed -E -f $$edit $$settings > $(LAYOUT_CASES_DIR)/$$name.mk; \
	                settings=$(LAYOUT_CASES_DIR)/$$name.mk ;; \
	    *_netlist) sed -E -f $$edit $$netlist > $(LAYOUT_CASES_DIR)/$$name.v; \
	               netlist=$(LAYOUT_CASES_DIR)/$$name.v ;; \
	    *) echo "$$name: a clock case edits the settings or the netlist"; status=1; continue ;; \
	  esac; \
	  $(call clock_run,CLOCK_DEF=$(CLOCK_CASE_DEF) CLOCK_NETLIST=$$netlist CLOCK_WORK_DIR=$(LAYOUT_CASES_DIR) $(clock_bounds)) \
	    > $(LAYOUT_CASES_DIR)/$$name.log 2>&1; \
	  if ! grep -q '^clock_report:' $(LAYOUT_CASES_DIR)/$$name.log; then \
	    echo "$$name: the report stopped, $$(grep -m 1 '^Error' $(LAYOUT_CASES_DIR)/$$name.log)"; status=1; \
	  else \
	    $(call case_verdict,$(LAYOUT_CASES_DIR)/$$name.log,$(LAYOUT_CASES_DIR)/clock_baseline.fail); \
	  fi; \
	done; exit $$status

# SUPPLY POINTS
# The sign-off configuration takes the chip grid's feed points from a file that the routed grid generates.
# A copy with one point moved must be refused.
SUPPLY_POINTS = $(FLOW_ROOT)/signoff/swiftlet_stb_supply.toml

.PHONY: check-supply-points
check-supply-points:
	$(PYTHON) $(FLOW_ROOT)/scripts/supply_points.py --def $(LAYOUT_DEF) --out $(SUPPLY_POINTS) --check
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@sed '0,/\["M7", /s/\["M7", \([0-9.]*\), /["M7", 1\1, /' $(SUPPLY_POINTS) > $(LAYOUT_CHECK_DIR)/supply_moved.toml
	@if $(PYTHON) $(FLOW_ROOT)/scripts/supply_points.py --def $(LAYOUT_DEF) \
	      --out $(LAYOUT_CHECK_DIR)/supply_moved.toml --check > /dev/null; then \
	  echo "supply points: a moved point was not refused"; exit 1; \
	else \
	  echo "supply points: a moved point is refused as it must be"; \
	fi

# SPARE CELLS
# Every cluster against its kit in the spare table, fixed, tied low through its own tie cell and, for a flop,
# on a clk chain. A metal ECO's connection list names the spares that it may use.
SPARE_CHECK = $(PYTHON) $(FLOW_ROOT)/scripts/check_spares.py --table $(SPARE_TABLE) \
  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# On a base layout each targeted kit is also held to its reach of the edits that revision B's edit list,
# made on the layout's own netlist, gives its query.
LAYOUT_NETLIST ?= $(basename $(LAYOUT_DEF)).v
SPARE_REACH    ?= 40
SPARE_EDITS     = $(LAYOUT_CHECK_DIR)/spare_edit_list.tsv
SPARE_KIT_CHECK = --plan $(SPARE_EDITS) --netlist $(LAYOUT_NETLIST) --lib-dir $(PLATFORM_DIR)/lib --reach $(SPARE_REACH)
spare_edits = mkdir -p $(LAYOUT_CHECK_DIR) && $(PYTHON) $(FLOW_ROOT)/scripts/eco_plan.py --netlist $(LAYOUT_NETLIST) \
  --lib-dir $(PLATFORM_DIR)/lib --out $(SPARE_EDITS) > $(LAYOUT_CHECK_DIR)/spare_edit_list.log 2>&1 \
  || (cat $(LAYOUT_CHECK_DIR)/spare_edit_list.log; exit 1)

.PHONY: check-spares check-spares-case
check-spares:
	@$(spare_edits)
	$(SPARE_CHECK) --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) $(SPARE_KIT_CHECK)

# The check must reject a layout in which one spare input has left its tie, and one whose counter kit
# stands far from the counter's edits.
check-spares-case:
	@$(spare_edits)
	@sed -E -f $(FLOW_ROOT)/tests/cases/spares_kit_moved.sed $(LAYOUT_DEF) > $(LAYOUT_CHECK_DIR)/spares_kit_moved.def
	@if cmp -s $(LAYOUT_DEF) $(LAYOUT_CHECK_DIR)/spares_kit_moved.def; then echo "spares_kit_moved: the edit did not apply"; exit 1; fi
	@if $(SPARE_CHECK) --def $(LAYOUT_CHECK_DIR)/spares_kit_moved.def --chains $(SCAN_CHAINS) $(SPARE_KIT_CHECK) \
	    > $(LAYOUT_CHECK_DIR)/spares_kit_moved.log 2>&1; then \
	  echo "spares_kit_moved: not rejected"; exit 1; \
	else echo "spares_kit_moved: rejected, $$(grep -m 1 '^FAIL' $(LAYOUT_CHECK_DIR)/spares_kit_moved.log | cut -c1-160)"; fi
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@sed -E -f $(FLOW_ROOT)/tests/cases/spares_untied.sed $(LAYOUT_DEF) > $(LAYOUT_CHECK_DIR)/spares_untied.def
	@if cmp -s $(LAYOUT_DEF) $(LAYOUT_CHECK_DIR)/spares_untied.def; then echo "spares_untied: the edit did not apply"; exit 1; fi
	@if $(SPARE_CHECK) --def $(LAYOUT_CHECK_DIR)/spares_untied.def --chains $(SCAN_CHAINS) \
	    > $(LAYOUT_CHECK_DIR)/spares_untied.log 2>&1; then \
	  echo "spares_untied: not rejected"; exit 1; \
	else echo "spares_untied: rejected, $$(grep -m 1 '^FAIL' $(LAYOUT_CHECK_DIR)/spares_untied.log | cut -c1-160)"; fi

# RESERVE CASE
# The reserve at revision B's clock pins is the constraints' setup uncertainty plus ECO_RESERVE: the script
# follows constraints with another uncertainty and stops on constraints that give two.
.PHONY: check-reserve-case
check-reserve-case:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	tclsh $(FLOW_ROOT)/tests/reserve_case.tcl $(SDC_FILE) $(LAYOUT_CHECK_DIR)

# PORT BUFFER CASE
# The route stage's port buffer check passes on a database of the flow and refuses it with one input port's
# buffer taken out (flow/port_buffers_case.tcl). PORT_BUFFER_DB names the database, the placed one by default.
PORT_BUFFER_DB ?= $(RESULTS_DIR)/place.odb
.PHONY: check-port-buffers-case
check-port-buffers-case: $(PORT_BUFFER_DB)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@cd $(FLOW_ROOT) && KEEP_PORT_BUFFERS=1 FLOW_INPUT_DB=$(PORT_BUFFER_DB) $(PNR_RUN) $(FLOW_ROOT)/flow/port_buffers_case.tcl \
	  > $(LAYOUT_CHECK_DIR)/port_buffers_case.log 2>&1; status=$$?; \
	grep '^port buffer' $(LAYOUT_CHECK_DIR)/port_buffers_case.log; \
	if [ $$status -ne 0 ] && ! grep -q '^port buffer case' $(LAYOUT_CHECK_DIR)/port_buffers_case.log; then \
	  tail -n 20 $(LAYOUT_CHECK_DIR)/port_buffers_case.log; fi; \
	exit $$status
