# REVISION B ON THE FROZEN BASE
# scripts/eco_plan.py finds the nets that the change touches in the base netlist and writes the edit
# list, which flow/eco.tcl applies to the routed base database. The patched RTL is synthesized only
# for the equivalence proof and the sign-off's netlist. Everything lands under build/eco. The base
# comes from the flow's own targets, so it is built first where it is missing.
ECO_DIR        ?= $(FLOW_ROOT)/build/eco
ECO_RESULTS    ?= $(ECO_DIR)/flow
ECO_FINAL_DIR   = $(ECO_RESULTS)/final
ECO_SYNTH_DIR  ?= $(ECO_DIR)/synth
ECO_NETLIST     = $(abspath $(ECO_SYNTH_DIR))/$(TOP).synth.v
ECO_RTL_FILES  ?= $(ECO_SRC)/rtl.f
ECO_BASE       ?= $(RESULTS_DIR)
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST_FILES)
ECO_BASE_DEF    = $(ECO_BASE)/final/$(DESIGN_NAME).def
ECO_GDS         = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_CELL_LIMIT ?= 250

# A new cell starts in the nearest ECO reserve when its neighbours lie within this many microns of it.
export ECO_RESERVE_REACH ?= 40

ECO_PLAN        = $(ECO_RESULTS)/eco_plan.tsv

# SYNTHESIS OF THE PATCHED RTL
# The synthesis target runs again with the copy's file list, and reruns only when its inputs change.
# The inner make synthesizes with its own rule, so this one stands only outside it.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth RTL_FILES=$(ECO_RTL_FILES) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# EDIT LIST
$(ECO_RESULTS)/eco_plan.sha256: $(ECO_BASE)/final.odb FORCE
	@mkdir -p $(ECO_RESULTS)
	@$(call stamp,) $@ $(ECO_BASE)/final.v $(FLOW_ROOT)/scripts/eco_plan.py

$(ECO_PLAN): $(ECO_RESULTS)/eco_plan.sha256
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_plan.py --netlist $(ECO_BASE)/final.v --lib-dir $(PLATFORM_DIR)/lib \
	  --out $@.new > $(ECO_RESULTS)/eco_plan.log 2>&1 || (cat $(ECO_RESULTS)/eco_plan.log; rm -f $@.new; exit 1)
	@cat $(ECO_RESULTS)/eco_plan.log
	@mv $@.new $@

# ECO STAGE
ECO_STAGE_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS ECO_RESERVE_REACH
ECO_STAGE_INPUTS   = $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.tsv $(ECO_PLAN) \
               $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/eco.tcl $(ECO_POST_ROUTE_TCL)

$(ECO_RESULTS)/final.sha256: $(ECO_STAGE_INPUTS) FORCE
	@$(call stamp,$(ECO_STAGE_SETTINGS)) $@ $(ECO_STAGE_INPUTS)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.sha256
	@echo "flow: eco"
	@mkdir -p $(ECO_FINAL_DIR)
	@cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(ECO_BASE)/final.odb RESULTS_DIR=$(ECO_RESULTS) \
	  ECO_PLAN=$(ECO_PLAN) ECO_BASE_CHAINS=$(ECO_BASE)/scan_chains.tsv \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv \
	  $(PNR_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || (tail -n 30 $(ECO_RESULTS)/eco.log; rm -f $@; exit 1)

# GDS
$(ECO_GDS): $(ECO_RESULTS)/final.odb $(FLOW_ROOT)/scripts/gds_merge.py
	$(PYTHON) $(FLOW_ROOT)/scripts/gds_merge.py --def $(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN_NAME) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || (cat $(ECO_FINAL_DIR)/gds.log; rm -f $@; exit 1)

.PHONY: eco eco-views eco-equiv eco-scan-shift eco-count eco-count-cases
eco: $(ECO_GDS)

# HAND-OFF VIEWS
# One corner a session, and the shift constraints in a session of their own, as for the base.
eco_view_run = cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(ECO_RESULTS)/final.odb RESULTS_DIR=$(ECO_RESULTS) $(1) \
  $(PNR_RUN) $(FLOW_ROOT)/flow/views.tcl > $(ECO_FINAL_DIR)/views_$(2).log 2>&1 \
  || (tail -n 20 $(ECO_FINAL_DIR)/views_$(2).log; exit 1)

$(ECO_FINAL_DIR)/$(DESIGN_NAME)_ss.lib: $(ECO_RESULTS)/final.odb $(FLOW_ROOT)/flow/views.tcl
	$(call eco_view_run,VIEW_MODE=func VIEW_CORNER=ss,ss)

$(ECO_FINAL_DIR)/$(DESIGN_NAME)_ff.lib: $(ECO_FINAL_DIR)/$(DESIGN_NAME)_ss.lib
	$(call eco_view_run,VIEW_MODE=func VIEW_CORNER=ff,ff)

$(ECO_FINAL_DIR)/$(DESIGN_NAME).shift.sdc: $(ECO_RESULTS)/final.odb $(FLOW_ROOT)/flow/views.tcl
	$(call eco_view_run,SDC_FILE=$(FLOW_ROOT)/constraints/$(DESIGN_NAME).shift.sdc VIEW_MODE=shift VIEW_CORNER=,shift)

eco-views: $(ECO_GDS) $(ECO_FINAL_DIR)/$(DESIGN_NAME)_ss.lib $(ECO_FINAL_DIR)/$(DESIGN_NAME)_ff.lib \
           $(ECO_FINAL_DIR)/$(DESIGN_NAME).shift.sdc $(ECO_NETLIST)

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, through the equivalence target, with the patched RTL's
# synthesis stages as the checker's hints.
eco-equiv: $(ECO_RESULTS)/final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	  RTL_FILES=$(ECO_RTL_FILES) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/eq

# SCAN SHIFT
# The shift simulation reads the chain record that the ECO stage rewrote with the new flops in it.
eco-scan-shift: $(ECO_RESULTS)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv SCAN_DIR=$(ECO_DIR)/scan

# CELL COUNT
# Cells added, removed, moved and resized between the base and the ECO layout. Fill, decap and tap
# cells are reported apart and not counted.
ECO_COUNT = $(PYTHON) $(FLOW_ROOT)/scripts/eco_count.py --base $(ECO_BASE_DEF) \
  --eco $(ECO_FINAL_DIR)/$(DESIGN_NAME).def --limit $(ECO_CELL_LIMIT)

eco-count: $(ECO_RESULTS)/final.odb
	$(ECO_COUNT) --report $(ECO_RESULTS)/eco_count.txt

# The count must reject a layout edited to move more cells than the limit allows.
eco-count-cases: $(ECO_RESULTS)/final.odb
	@mkdir -p $(ECO_RESULTS)/cases
	@status=0; \
	for case in $(FLOW_ROOT)/tests/cases/eco_count_*.txt; do \
	  name=$$(basename $$case .txt); \
	  if $(ECO_COUNT) --case $$case > $(ECO_RESULTS)/cases/$$name.log 2>&1; then \
	    echo "$$name: not rejected"; status=1; \
	  else \
	    echo "$$name: rejected, $$(grep '^FAIL' $(ECO_RESULTS)/cases/$$name.log | head -n 1)"; \
	  fi; \
	done; exit $$status
