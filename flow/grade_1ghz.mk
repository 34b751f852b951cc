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

# PORT BUFFERS
# At 1 GHz the setup repair removed the buffer of ld1_req_valid (run G1), so a port that lost its buffer
# gets one again. Kept nets (run G2) left the fill bus inputs 24 ps short at the global route.
override export KEEP_PORT_BUFFERS = 1

# CLOCK TREE
# Given 60 ps for the banks, the tree clocked g_bank[2] 72.8 ps ahead at SS, outside the 30 to 70 ps window
# (run G1). The bank read has over 200 ps of slack and the load pipe's bank address path the least margin
# among the bank paths, so the banks get 55 ps: every picosecond less lead is one more for the address.
override export CTS_MACRO_INSERTION = fakeram_256x128=55 fakeregfile_64x64=45

# WIRE ESTIMATES
# The estimates are calibrated by the extraction rules (see flow/setup.tcl). Without them the tree was balanced
# to an estimate that put long branches up to 32 ps late, and the routed register skew came to 40.6 ps at SS in
# run R11 and 43.2 ps in run SG4, over the 40 ps bound. With them it came to 39.2 ps (run SG7).
override export ESTIMATE_WITH_RULES = 1

# FILL BUS GATE
# The fill bus valid's gate is fed near the root and its enable comes from the port fb_in_valid: +22 ps at
# sign-off in R11, -5.7 ps on the tree of run SG3. It takes the LVT cell, whose enable setup is about 16 ps
# shorter at SS.
override export LVT_CLOCK_GATES = u_fill_bus_pipe.u_first_gate.u_icg

# REVISION B RESERVE
# No revision B is built at 1 GHz, so its paths keep no reserve.
override export ECO_RESERVE = 0

# GLOBAL ROUTE REPAIR
# The grade's setup repair at the global route works on the whole netlist. Kept to the failing paths, as in the
# base, it left the grade +3.7 ps of setup at sign-off against +22.8 ps (runs PW7 and PW6).
override export GROUTE_REPAIR_OPTIONS =
