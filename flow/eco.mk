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

# SPARE MAP
# In metal, every added cell of the edit list takes the nearest free spare of its function, and a gate
# that took one more input keeps its cell behind a two-input spare. An edit farther than SPARE_REACH um
# from its spare, or without one, stops the build. Revision B ships in the spares style below, and the
# metal-only build is made apart in build/eco_metal (make eco-metal).
ECO_STYLE      ?= spares
ECO_CONNECTIONS = $(ECO_RESULTS)/spare_map.tsv
SPARE_REACH    ?= 40
# After the first route, a touched net slower than ECO_SLEW_PS at SS takes a spare buffer within
# ECO_BUFFER_REACH um, in up to ECO_BUFFER_ROUNDS rounds of buffering and routing.
export ECO_SLEW_PS       ?= 120
export ECO_BUFFER_ROUNDS ?= 2
export ECO_BUFFER_REACH  ?= 20

$(ECO_RESULTS)/spare_map.sha256: $(ECO_PLAN) FORCE
	@$(call stamp,SPARE_REACH) $@ $(ECO_PLAN) $(ECO_BASE)/final.v $(ECO_BASE_DEF) $(FLOW_ROOT)/scripts/spare_map.py

$(ECO_CONNECTIONS): $(ECO_RESULTS)/spare_map.sha256
	$(PYTHON) $(FLOW_ROOT)/scripts/spare_map.py --plan $(ECO_PLAN) --netlist $(ECO_BASE)/final.v \
	  --def $(ECO_BASE_DEF) --lib-dir $(PLATFORM_DIR)/lib --reach $(SPARE_REACH) \
	  --out $@.new --report $(ECO_RESULTS)/spare_map.txt > $(ECO_RESULTS)/spare_map.log 2>&1 \
	  || (cat $(ECO_RESULTS)/spare_map.log; rm -f $@.new; exit 1)
	@cat $(ECO_RESULTS)/spare_map.log
	@mv $@.new $@

.PHONY: spare-map
spare-map: $(ECO_CONNECTIONS)

# ECO STAGE
# ECO_STYLE=directed places new cells beside the cells that they connect to and repairs them, as for
# release 1.1. ECO_STYLE=spares takes the spares as in metal and then repairs their nets by sizing them and
# adding buffers, which revision B ships with.
ifeq ($(ECO_STYLE),spares)
override ECO_REPAIR = 1
override ECO_BUFFER_ROUNDS = 0
endif
export ECO_REPAIR ?= 0
ifneq ($(filter metal spares,$(ECO_STYLE)),)
ECO_STAGE_SETTINGS = ECO_STYLE ECO_SLEW_PS ECO_BUFFER_ROUNDS ECO_BUFFER_REACH ECO_REPAIR FILL_CELLS
ECO_STAGE_INPUTS   = $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.tsv $(ECO_CONNECTIONS) \
               $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/eco_metal.tcl $(ECO_POST_ROUTE_TCL)
else
ECO_STAGE_SETTINGS = ECO_STYLE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS ECO_RESERVE_REACH
ECO_STAGE_INPUTS   = $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.tsv $(ECO_PLAN) \
               $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/eco.tcl $(ECO_POST_ROUTE_TCL)
endif

$(ECO_RESULTS)/final.sha256: $(ECO_STAGE_INPUTS) FORCE
	@$(call stamp,$(ECO_STAGE_SETTINGS)) $@ $(ECO_STAGE_INPUTS)

# The spare flops already sit in their chains, so the metal ECO keeps the base's chain record.
$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/final.sha256
	@echo "flow: eco ($(ECO_STYLE))"
	@mkdir -p $(ECO_FINAL_DIR)
ifneq ($(filter metal spares,$(ECO_STYLE)),)
	@cp $(ECO_BASE)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	@cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(ECO_BASE)/final.odb RESULTS_DIR=$(ECO_RESULTS) \
	  ECO_CONNECTIONS=$(ECO_CONNECTIONS) \
	  $(PNR_RUN) $(FLOW_ROOT)/flow/eco_metal.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || (tail -n 30 $(ECO_RESULTS)/eco.log; rm -f $@; exit 1)
else
	@cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(ECO_BASE)/final.odb RESULTS_DIR=$(ECO_RESULTS) \
	  ECO_PLAN=$(ECO_PLAN) ECO_BASE_CHAINS=$(ECO_BASE)/scan_chains.tsv \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv \
	  $(PNR_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || (tail -n 30 $(ECO_RESULTS)/eco.log; rm -f $@; exit 1)
endif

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
# On the spares, the counter's flops keep their spare names, and the spare map gives each its register.
eco-equiv: $(ECO_RESULTS)/final.odb $(ECO_NETLIST)
	awk -F'\t' '$$1 == "cell" && $$4 == "SDFH" { print $$7 "\t" $$2 }' $(ECO_RESULTS)/spare_map.txt \
	  > $(ECO_RESULTS)/register_names.tsv 2>/dev/null || true
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	  RTL_FILES=$(ECO_RTL_FILES) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/eq \
	  $(if $(filter metal spares,$(ECO_STYLE)),EQUIV_RENAME=$(ECO_RESULTS)/register_names.tsv)

# SCAN SHIFT
# The shift simulation reads the chain record that the ECO stage rewrote with the new flops in it.
eco-scan-shift: $(ECO_RESULTS)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.tsv SCAN_DIR=$(ECO_DIR)/scan

# CELL COUNT
# Cells added, removed, moved and resized between the base and the ECO layout. Fill, decap and tap
# cells are reported apart and not counted.
# In metal every cell counts, fill and taps too, and the limit is none.
ifeq ($(ECO_STYLE),metal)
ECO_COUNT = $(PYTHON) $(FLOW_ROOT)/scripts/eco_count.py --base $(ECO_BASE_DEF) --metal --limit 0
ECO_COUNT_ARGS = --eco $(ECO_FINAL_DIR)/$(DESIGN_NAME).def --connections $(ECO_CONNECTIONS)
ECO_COUNT_CASES = $(FLOW_ROOT)/tests/cases/eco_count_moved.txt $(FLOW_ROOT)/tests/cases/eco_count_metal_moved.txt
else
ECO_COUNT = $(PYTHON) $(FLOW_ROOT)/scripts/eco_count.py --base $(ECO_BASE_DEF) --limit $(ECO_CELL_LIMIT)
ECO_COUNT_ARGS = --eco $(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(if $(filter spares,$(ECO_STYLE)),--connections $(ECO_CONNECTIONS))
ECO_COUNT_CASES = $(FLOW_ROOT)/tests/cases/eco_count_moved.txt
endif

eco-count: $(ECO_RESULTS)/final.odb
	$(ECO_COUNT) $(ECO_COUNT_ARGS) --report $(ECO_RESULTS)/eco_count.txt

# The count must reject a layout edited to move more cells than the limit allows.
eco-count-cases: $(ECO_RESULTS)/final.odb
	@mkdir -p $(ECO_RESULTS)/cases
	@status=0; \
	for case in $(ECO_COUNT_CASES); do \
	  name=$$(basename $$case .txt); \
	  if $(ECO_COUNT) --case $$case > $(ECO_RESULTS)/cases/$$name.log 2>&1; then \
	    echo "$$name: not rejected"; status=1; \
	  else \
	    echo "$$name: rejected, $$(grep '^FAIL' $(ECO_RESULTS)/cases/$$name.log | head -n 1)"; \
	  fi; \
	done; exit $$status

# SPARES AFTER THE ECO
# In metal the spares that the connection list and the stage's list of spare buffers name may be used.
# Every other one must still be tied.
.PHONY: eco-check-spares
eco-check-spares: $(ECO_RESULTS)/final.odb
	$(SPARE_CHECK) --def $(ECO_FINAL_DIR)/$(DESIGN_NAME).def --chains $(ECO_RESULTS)/scan_chains.tsv \
	  $(if $(filter metal spares,$(ECO_STYLE)),--used $(ECO_CONNECTIONS) $(ECO_RESULTS)/spare_buffers.tsv)

# SUPPLY GRID AFTER THE ECO
# The supply grid of revision B must be the base's wire for wire, and its feed points the generated ones.
# A copy of revision B's DEF with one M7 strap cut from the grid must be refused.
ECO_DEF = $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
.PHONY: eco-check-grid
eco-check-grid: $(ECO_RESULTS)/final.odb
	$(PYTHON) $(FLOW_ROOT)/scripts/check_grid.py --base $(ECO_BASE_DEF) --layout $(ECO_DEF)
	$(PYTHON) $(FLOW_ROOT)/scripts/supply_points.py --def $(ECO_DEF) --out $(SUPPLY_POINTS) --check
	@mkdir -p $(ECO_RESULTS)/cases
	@awk '/^SPECIALNETS/ {grid = 1} grid && !cut && /NEW M7 / {cut = 1; next} {print}' $(ECO_DEF) \
	  > $(ECO_RESULTS)/cases/grid_strap_cut.def
	@if cmp -s $(ECO_DEF) $(ECO_RESULTS)/cases/grid_strap_cut.def; then echo "grid: the cut did not apply"; exit 1; fi
	@if $(PYTHON) $(FLOW_ROOT)/scripts/check_grid.py --base $(ECO_BASE_DEF) \
	      --layout $(ECO_RESULTS)/cases/grid_strap_cut.def > $(ECO_RESULTS)/cases/grid_strap_cut.log 2>&1; then \
	  echo "grid: a cut strap was not refused"; exit 1; \
	else \
	  echo "grid: a cut strap is refused as it must be, $$(grep -m 1 'FAIL' $(ECO_RESULTS)/cases/grid_strap_cut.log)"; \
	fi

# METAL-ONLY BUILD
# Revision B on the spares alone, with its count, spare check and mask comparison. Its timing is not closed.
ECO_METAL_DIR ?= $(FLOW_ROOT)/build/eco_metal
eco_metal = $(MAKE) --no-print-directory ECO_STYLE=metal ECO_REPAIR=0 ECO_BUFFER_ROUNDS=2 ECO_DIR=$(ECO_METAL_DIR)

.PHONY: eco-metal eco-metal-count eco-metal-check-spares eco-metal-check-grid eco-metal-masks eco-metal-masks-case eco-metal-signoff-logic
eco-metal:
	$(eco_metal) eco
eco-metal-count:
	$(eco_metal) eco-count eco-count-cases
eco-metal-check-spares:
	$(eco_metal) eco-check-spares
eco-metal-check-grid:
	$(eco_metal) eco-check-grid
eco-metal-masks:
	$(eco_metal) eco-masks
eco-metal-masks-case:
	$(eco_metal) eco-masks-case

# The sign-off command's logic checks on the metal-only build: frozen placement and base layers, and the
# proofs with the counter on renamed spare flops.
eco-metal-signoff-logic: eco-metal $(ECO_NETLIST)
	$(SIGNOFF) run signoff/swiftlet_stb_eco_metal.toml -j 4 --only frozen,equiv,rtl,structure --out build/signoff/eco_metal
