FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(origin PNR_RUN),undefined)
include $(FLOW_ROOT)/tools/tools.mk
endif
VIEWER ?= openroad -no_init -exit

# DESIGN AND PLATFORM
export DESIGN_NAME         = swiftlet_stb
export PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR        ?= $(FLOW_ROOT)/build/flow
export SYNTH_NETLIST_FILES ?= $(or $(SYNTH_NETLIST),$(RESULTS_DIR)/synth/$(DESIGN_NAME).synth.v)
# A speed grade names its own constraints: SDC_PREFIX.func.sdc and SDC_PREFIX.shift.sdc.
export SDC_PREFIX         ?= $(FLOW_ROOT)/constraints/$(DESIGN_NAME)
export SDC_FILE           ?= $(SDC_PREFIX).func.sdc
export NUM_CORES          ?= 8

# FLOORPLAN
# CORE_ASPECT_RATIO is height over width (a 1.5:1 landscape core).
export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 0.6667
export CORE_MARGIN         = 2.16
export CORE_CELL_AREA     ?=
export CORE_OUTLINE       ?=
export CELL_AREA_GROWTH    = 1.10
export MACRO_HALO          = 2
export PIN_CHANNEL_WIDTH   = 20
export EAST_REGION_WIDTH   = 10.8
export PIN_CHANNEL_DENSITY = 60
# Units named here are held in the east region. Held there, the snoop and
# acquire logic pulled all its queue and load-pipe wiring through the mouth
# of the central channel (over seven times its capacity), so the list is
# empty and the placer keeps those units beside the queue.
export EAST_REGION_UNITS  ?=

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# WIRE ESTIMATES
# 1 calibrates the estimates of placement and global routes by the extraction rules (see flow/setup.tcl). With
# the rules the base came out with 1.6% less cell area and 14.6 ps more setup slack at sign-off than without them
# (runs PW2 and PW3), and both layouts are built on the same estimate.
export ESTIMATE_WITH_RULES ?= 1

# PLACEMENT
export PLACE_DENSITY = 0.55
# 1 gives an input port whose buffer a repair removed a buffer again (see flow/port_buffers.tcl). Repair kept
# to failing paths took out the buffers of ld0_req_valid and rp_addr[1] and [3] in the base (runs PW2 and PW3).
export KEEP_PORT_BUFFERS ?= 1
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT    = 100

# REVISION B RESERVE
# Setup slack that repair keeps beyond its margin where revision B adds a gate level (see flow/eco_reserve.tcl).
export ECO_RESERVE ?= 100

# CLOCK TREE
# The macro clock pins arrive MACRO_CLOCK_EARLY before the register leaves at SS, and
# MACRO_CLOCK_EARLY_FF at FF, where the buffer delays that make the lead are shorter.
# The tree is built of LVT buffers, which shorten the insertion delay that two
# registers do not share and so the derated part of every path between them.
export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_L
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW      = 40
# Clock gates that take the LVT cell before the tree (see flow/clock.tcl).
export LVT_CLOCK_GATES  ?=
export MACRO_CLOCK_EARLY = 50
export MACRO_CLOCK_EARLY_FF = 25
# The tree builder is given the lead as insertion delay of each macro view. Given
# 50 ps for all, its LVT tree clocked six banks 24 to 30 ps ahead of the
# registers (run N1b); given 60 ps for all, one store-data macro 76 ps ahead
# (run N4). The store-data macros, whose read address comes from the commit
# pick, take 45 ps. Since the base builds its tree on the calibrated estimate
# (ESTIMATE_WITH_RULES), 60 ps clocked bank 3 75.1 ps ahead at SS, outside the
# 30 to 70 ps window, and the banks take 55 ps, as the 1 GHz grade's already did:
# 35.7 to 56.3 ps at SS, 16.4 to 32.2 ps at FF (run PW17).
export CTS_MACRO_INSERTION = fakeram_256x128=55 fakeregfile_64x64=45
# Hold is repaired to 5 ps beyond the 8 ps uncertainty that sign-off adds, which
# covers the 4 to 6 ps by which flat timing at the top can read hold worse.
export HOLD_SLACK_MARGIN = 5

# SLEW
# Percent of the slew limit kept in hand after the global route's hold repair (see flow/groute.tcl).
export SLEW_MARGIN = 10

# The fill bus's nets are repaired after routing to 15% inside the kit's slew limit of 320 ps, because the
# router's extraction reads them up to 12% lighter than sign-off (see tools/README.rst).
export FILL_BUS_MAX_SLEW = 272

# ROUTING AND FILL
# Repair after routing aims at the same margins as the earlier stages.
export FILL_CELLS = $(foreach vt,R L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
                                         FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram_256x128|fakeregfile_64x64
export POST_ROUTE_TCL ?=
export PRE_GLOBAL_ROUTE_TCL ?=

# FILL BUS
# Its long north-to-south runs keep to these layers, at twice the spacing.
export FILL_BUS_LAYERS = M5-M7

# SPARE CELLS
# The kits of the spare table are fixed after global placement: each targeted kit at the cells that its
# part of revision B's edit list touches, found by the query of its row on the placement's own netlist
# (scripts/spare_kits.py), and a general cluster on a grid of the given pitch (x and y in um) over the west and east regions, with more
# in the central and pin channels. Every SPARE_TIE_LOADS spare inputs share a tie cell.
export SPARE_TABLE      ?= $(FLOW_ROOT)/flow/spares.tsv
export SPARE_TIE_LOADS   = 24
export SPARE_GRID_PITCH  = 15.0 27.0

# SCAN HOOKS
# Flops are swapped for scan flops before global placement and stitched by
# location after it. An empty name skips the hook.
export SCAN_SWAP_TCL   ?= $(FLOW_ROOT)/flow/scan_swap.tcl
export SCAN_STITCH_TCL ?= $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS     ?= $(RESULTS_DIR)/scan_chains.tsv

COMMON_SETTINGS    = DESIGN_NAME PLATFORM_DIR NUM_CORES MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
                     ESTIMATE_WITH_RULES
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_CELL_AREA CORE_OUTLINE CELL_AREA_GROWTH \
                     MACRO_HALO PIN_CHANNEL_WIDTH PIN_CHANNEL_DENSITY EAST_REGION_WIDTH EAST_REGION_UNITS
PLACE_SETTINGS     = PLACE_DENSITY SETUP_SLACK_MARGIN TNS_END_PERCENT KEEP_PORT_BUFFERS SCAN_SWAP_TCL SCAN_STITCH_TCL ECO_RESERVE \
                     SPARE_TABLE SPARE_TIE_LOADS SPARE_GRID_PITCH
CTS_SETTINGS       = CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW MACRO_CLOCK_EARLY CTS_MACRO_INSERTION HOLD_SLACK_MARGIN \
                     KEEP_PORT_BUFFERS LVT_CLOCK_GATES TREE_REPAIR_OPTIONS ECO_RESERVE
GROUTE_SETTINGS    = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT FILL_BUS_LAYERS PRE_GLOBAL_ROUTE_TCL \
                     KEEP_PORT_BUFFERS GROUTE_REPAIR_OPTIONS ECO_RESERVE SLEW_MARGIN
ROUTE_SETTINGS     = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN POST_ROUTE_TCL KEEP_PORT_BUFFERS ECO_RESERVE \
                     FILL_BUS_MAX_SLEW

stamp = python3 $(FLOW_ROOT)/scripts/stamp.py $(foreach name,$(COMMON_SETTINGS) $(1),--value '$(name)=$($(name))')
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/setup.tcl $(FLOW_ROOT)/flow/port_buffers.tcl $(FLOW_ROOT)/flow/eco_reserve.tcl

# STAGES
# Each stage restarts from the database of the one before. Its stamp holds
# a hash of the inputs and settings and is rewritten only when they change,
# so a stage reruns on new content, never on a new date alone.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/floorplan.tcl \
                   $(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/pin_order.tsv
PDN_INPUTS       = $(RESULTS_DIR)/floorplan.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/pdn.tcl
PLACE_INPUTS     = $(RESULTS_DIR)/pdn.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/place.tcl \
                   $(SCAN_SWAP_TCL) $(SCAN_STITCH_TCL) $(FLOW_ROOT)/flow/spares.tcl $(SPARE_TABLE) \
                   $(addprefix $(FLOW_ROOT)/scripts/,eco_plan.py spare_map.py spare_kits.py)
CTS_INPUTS       = $(RESULTS_DIR)/place.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/clock.tcl
GROUTE_INPUTS    = $(RESULTS_DIR)/cts.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/groute.tcl \
                   $(FLOW_ROOT)/flow/fill_bus.tcl \
                   $(PRE_GLOBAL_ROUTE_TCL)
ROUTE_INPUTS     = $(RESULTS_DIR)/groute.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/route.tcl \
                   $(POST_ROUTE_TCL)
FINAL_INPUTS     = $(RESULTS_DIR)/route.odb $(SDC_FILE) $(FLOW_SCRIPTS) $(FLOW_ROOT)/flow/final.tcl

define stage
$(RESULTS_DIR)/$(1).sha256: $(2) FORCE
	@$$(call stamp,$(5)) $$@ $(2)

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).sha256
	@echo "flow: $(1)"
	@cd $(FLOW_ROOT) && $(if $(3),FLOW_INPUT_DB=$(RESULTS_DIR)/$(3).odb) \
	  $$(PNR_RUN) $(FLOW_ROOT)/flow/$(4).tcl > $(RESULTS_DIR)/$(1).log 2>&1 \
	  || (tail -n 30 $(RESULTS_DIR)/$(1).log; rm -f $$@; exit 1)

.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(1).odb
endef

$(eval $(call stage,floorplan,$(FLOORPLAN_INPUTS),,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,pdn,$(PDN_INPUTS),floorplan,pdn,))
$(eval $(call stage,place,$(PLACE_INPUTS),pdn,place,$(PLACE_SETTINGS)))
$(eval $(call stage,cts,$(CTS_INPUTS),place,clock,$(CTS_SETTINGS)))
$(eval $(call stage,groute,$(GROUTE_INPUTS),cts,groute,$(GROUTE_SETTINGS)))
$(eval $(call stage,route,$(ROUTE_INPUTS),groute,route,$(ROUTE_SETTINGS)))
$(eval $(call stage,final,$(FINAL_INPUTS),route,final,FILL_CELLS))

# GDS
# Cell layouts are merged into the routed DEF. The memories have no layout in the kit.
FINAL_DIR = $(RESULTS_DIR)/final
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
$(FINAL_GDS): $(RESULTS_DIR)/final.odb $(FLOW_ROOT)/scripts/gds_merge.py
	$(PYTHON) $(FLOW_ROOT)/scripts/gds_merge.py --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN_NAME) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || (cat $(FINAL_DIR)/gds.log; rm -f $@; exit 1)

.PHONY: gds
gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# Timing views are written one corner a session, and the SDC of each mode in a session of its own.
view_run = cd $(FLOW_ROOT) && FLOW_INPUT_DB=$(RESULTS_DIR)/final.odb $(1) \
  $(PNR_RUN) $(FLOW_ROOT)/flow/views.tcl > $(FINAL_DIR)/views_$(2).log 2>&1 \
  || (tail -n 20 $(FINAL_DIR)/views_$(2).log; exit 1)

$(FINAL_DIR)/$(DESIGN_NAME)_ss.lib: $(RESULTS_DIR)/final.odb $(FLOW_ROOT)/flow/views.tcl
	$(call view_run,VIEW_MODE=func VIEW_CORNER=ss,ss)

$(FINAL_DIR)/$(DESIGN_NAME)_ff.lib: $(FINAL_DIR)/$(DESIGN_NAME)_ss.lib
	$(call view_run,VIEW_MODE=func VIEW_CORNER=ff,ff)

$(FINAL_DIR)/$(DESIGN_NAME).shift.sdc: $(RESULTS_DIR)/final.odb $(FLOW_ROOT)/flow/views.tcl
	$(call view_run,SDC_FILE=$(SDC_PREFIX).shift.sdc VIEW_MODE=shift VIEW_CORNER=,shift)

.PHONY: views
views: $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN_NAME)_ss.lib $(FINAL_DIR)/$(DESIGN_NAME)_ff.lib \
       $(FINAL_DIR)/$(DESIGN_NAME).shift.sdc

# FLOORPLAN CHECK
# A grade's include holds over the base's settings, and the checks read both.
SETTINGS_FILES = $(FLOW_ROOT)/flow/flow.mk $(GRADE_SETTINGS)
CHECK_FLOORPLAN = python3 $(FLOW_ROOT)/scripts/check_floorplan.py \
  --settings $(SETTINGS_FILES) --platform $(PLATFORM_DIR)

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(RESULTS_DIR)/place.odb
	$(CHECK_FLOORPLAN) -- $(RESULTS_DIR)/place.def

# Every case is a small edit of the placed DEF or of the settings, and the
# check must reject it with a failure that the unedited input does not show.
check-floorplan-cases: $(RESULTS_DIR)/place.odb
	@mkdir -p $(RESULTS_DIR)/cases
	@$(CHECK_FLOORPLAN) $(RESULTS_DIR)/place.def > $(RESULTS_DIR)/cases/baseline.log 2>&1; \
	grep '^FAIL' $(RESULTS_DIR)/cases/baseline.log | cut -d: -f1 > $(RESULTS_DIR)/cases/baseline.fail; \
	status=0; \
	for edit in $(FLOW_ROOT)/tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$edit .sed); \
	  def=$(RESULTS_DIR)/place.def; settings=$(FLOW_ROOT)/flow/flow.mk; \
	  case $$name in \
	    *_settings) sed -E -f $$edit $$settings > $(RESULTS_DIR)/cases/$$name.mk; \
	                settings=$(RESULTS_DIR)/cases/$$name.mk ;; \
	    *) sed -E -f $$edit $$def > $(RESULTS_DIR)/cases/$$name.def; \
	       def=$(RESULTS_DIR)/cases/$$name.def ;; \
	  esac; \
	  python3 $(FLOW_ROOT)/scripts/check_floorplan.py --settings $$settings \
	    --platform $(PLATFORM_DIR) $$def > $(RESULTS_DIR)/cases/$$name.log 2>&1; \
	  found=$$(grep '^FAIL' $(RESULTS_DIR)/cases/$$name.log | grep -vF -f $(RESULTS_DIR)/cases/baseline.fail | head -n 1); \
	  if [ -n "$$found" ]; then echo "$$name: rejected, $$found"; \
	  else echo "$$name: not rejected"; status=1; fi; \
	done; exit $$status

# PICTURE
.PHONY: picture
picture: $(RESULTS_DIR)/layout.png $(RESULTS_DIR)/layout_routed.png

picture_run = cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(1) FLOW_PICTURE_FILE=$(2) \
  $(VIEWER) $(FLOW_ROOT)/flow/picture.tcl > $(2:.png=.log) 2>&1 \
  || (tail -n 20 $(2:.png=.log); exit 1)

$(RESULTS_DIR)/layout.png: $(RESULTS_DIR)/place.odb $(FLOW_ROOT)/flow/picture.tcl
	$(call picture_run,$(RESULTS_DIR)/place.def,$@)
	convert $@ -colors 16 PNG8:$(RESULTS_DIR)/layout_small.png

$(RESULTS_DIR)/layout_routed.png: $(RESULTS_DIR)/final.odb $(FLOW_ROOT)/flow/picture.tcl
	$(call picture_run,$(FINAL_DIR)/$(DESIGN_NAME).def,$@)
	convert $@ -colors 32 PNG8:$(RESULTS_DIR)/layout_routed_small.png

$(RESULTS_DIR):
	mkdir -p $@

.PHONY: FORCE
FORCE:
