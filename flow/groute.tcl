# The tree is built, so the constraints read the clocks as propagated.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL BUS
source [file join [file dirname [info script]] fill_bus.tcl]

# GLOBAL ROUTE
global_route -verbose \
  -guide_file $results_dir/groute.guide \
  -congestion_report_file $results_dir/groute_congestion.rpt

# TIMING ON GLOBAL ROUTES
# The constraints are read again on the estimated wires, so that the ports' reference register is the one
# nearest the mean arrival on them.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
reserve_revision_b_paths
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Slew is repaired with a margin, because the routed repair may not size the input ports' buffers and the
# router's extraction read such nets up to 8% faster than sign-off (hold16402/A at 0.3458 ns against 0.32 in
# run PW5). Hold repair comes last, so that nothing after it takes hold slack back.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(GROUTE_REPAIR_OPTIONS)
set cells_before_hold [llength [get_cells *]]
repair_hold $::env(HOLD_SLACK_MARGIN)
puts "hold repair: [expr {[llength [get_cells *]] - $cells_before_hold}] cells added"
restore_port_buffers groute

# LEGALIZE AND ROUTE AGAIN
# Repair moved and added cells, so the guides are made again from the legal placement.
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
global_route -verbose \
  -guide_file $results_dir/groute.guide \
  -congestion_report_file $results_dir/groute_congestion.rpt

# ANTENNAS
# The technology LEF of the kit states no antenna rules, so this check has nothing to find
# and the router's own antenna step has nothing to cure.
check_antennas

write_stage groute

# TIMING REPORTS
estimate_parasitics -global_routing
report_design_area
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $results_dir/groute_setup.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $results_dir/groute_hold.rpt
