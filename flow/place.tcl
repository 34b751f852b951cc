source [file join [file dirname [info script]] setup.tcl]

# SCAN SWAP
if {$::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

# GLOBAL PLACEMENT
# The bank rows leave only M5 to M7 over the macros, where the first routed
# runs overflowed, so placement also spreads cells away from crowded routes.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SYNCHRONIZERS
# Global placement pulls a synchronizer's second stage toward its loads, up to 280 um from the
# first. Each second stage, and an inverter between the two, is put on the first stage, so that
# legalization leaves the metastable net a few sites long. This comes before the spare cells, whose
# targeted kits follow the cells of revision B's edits, the reset synchronizer's second stage among them.
proc stage_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}
foreach first [[ord::get_db_block] getInsts] {
  if {![string match {*.first_stage*} [$first getName]]} continue
  set next $first
  for {set step 0} {$step < 6} {incr step} {
    set loads [stage_loads $next]
    if {[llength $loads] != 1} {
      error "synchronizer [$first getName] has [llength $loads] loads after $step steps"
    }
    set next [lindex $loads 0]
    puts "synchronizer: [$first getName] step $step [$next getName] [[$next getMaster] getName]"
    $next setLocation {*}[$first getLocation]
    if {[[$next getMaster] isSequential]} break
  }
  if {![[$next getMaster] isSequential]} {
    error "synchronizer [$first getName] reaches no second stage"
  }
  puts "synchronizer: [$next getName] on [$first getName]"
}

# SPARE CELLS
# Fixed before the scan stitch, so that their flops join the chains by location.
if {$::env(SPARE_TABLE) ne ""} {
  source [file join [file dirname [info script]] spares.tcl]
}

# SCAN STITCH
if {$::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# PORT BUFFERS
# Every port gets a buffer of its own, so that its load and drive are the
# buffer's and not those of the logic behind it.
buffer_ports -inputs -outputs

# REPAIR
reserve_revision_b_paths
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# PORT BUFFERS AFTER REPAIR
# Setup repair may remove a port's buffer (see flow/port_buffers.tcl).
restore_port_buffers place

# DETAILED PLACEMENT
# The legalizer and check_placement take a partial blockage as a hard one:
# kept, the pin-channel limits pushed the cells of the channels up to 120 um
# away (HPWL +32%, WNS -1.9 ns). Global placement has kept to them, so they
# are removed before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Scan flops, repair buffers and ties came after the grid, so their supply pins join it here.
global_connect
write_stage place

# TIMING REPORTS
estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/place_timing.rpt

# NAMED PATHS
# Load request from the load pipes to the bank address and enables, the
# read cycle through the bank outputs, and the snoop compare from the snoop
# slots to the queue and acquire entries.
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set bank_controls [get_pins -of_objects $banks -filter "name =~ addr_in* || name == ce_in || name == we_in"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
set load_registers [get_cells -hierarchical -filter "is_sequential == true" *u_load_pipe_*]
set snoop_registers [get_cells -hierarchical -filter "is_sequential == true" *u_snoop_ctrl*]
set entry_registers [get_cells -hierarchical -filter "is_sequential == true" {*u_store_queue* *u_acquire_table*}]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -from $load_registers -to $bank_controls \
  > $results_dir/place_path_load_request.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -through $bank_outputs \
  > $results_dir/place_path_read_cycle.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -from $snoop_registers -to $entry_registers \
  > $results_dir/place_path_snoop_compare.rpt

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $results_dir/place_congestion.rpt
