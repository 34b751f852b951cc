# THE 1 GHZ SPEED GRADE
# The base (revision A) from the RTL of netlist freeze at a core period of 1.000 ns. The make targets of the
# base run on it with GRADE=1ghz (make grade-TARGET does that): its constraints, its build folder and the
# settings below, which hold over flow/flow.mk's. It keeps release 1.1's outline, pins and pin order.
GRADE_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/build/grade_1ghz

# CONSTRAINTS AND FOLDERS
# Each is set with override, since a make of the base that starts this one exports its own paths.
override SDC_PREFIX          = $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/constraints/swiftlet_stb_1ghz
override SDC_FILE            = $(SDC_PREFIX).func.sdc
override SYNTH_SDC           = constraints/swiftlet_stb_1ghz.func.sdc
override TIMING_SDC_PREFIX   = constraints/swiftlet_stb_1ghz
override RESULTS_DIR         = $(GRADE_DIR)/flow
override SYNTH_DIR           = build/grade_1ghz/synth
override SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
override SCAN_CHAINS         = $(RESULTS_DIR)/scan_chains.tsv
override EQUIV_DIR           = build/grade_1ghz/eq
override SCAN_DIR            = build/grade_1ghz/scan
override XCHECK_DIR          = build/grade_1ghz/xcheck
override LAYOUT_CHECK_DIR    = $(GRADE_DIR)/layoutcheck
override REPORTS_DIR         = $(GRADE_DIR)/flow/reports
override SIGNOFF_CONFIG      = signoff/swiftlet_stb_1ghz.toml
override SIGNOFF_OUT         = build/signoff/grade_1ghz
override SIGNOFF_EARLY_OUT   = build/signoff/grade_1ghz_early

# OUTLINE
# Release 1.1's core, 293.76 x 196.56 um inside the 2.16 um margin, as fixed figures.
override export CORE_OUTLINE = 293.76 196.56
