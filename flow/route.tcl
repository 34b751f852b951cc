set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# GUIDES
read_guides $results_dir/groute.guide

# DETAILED ROUTE
detailed_route -output_drc $results_dir/route_drc.rpt -verbose 1

# ROUTED TIMING
# Repair on extracted wires, which reroutes what it changes, is a step of the router's own and
# stands in its hook.
# The functional constraints hold scan_en at 0, which hides the slew of its
# tree from repair. Sign-off judges that slew in both modes (0.44 ns at SS in
# run R2), so the enable is left free while the routed design is repaired. It
# has no input delay, so no path starts there.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# The constraints are read again on the extracted wires, so that the ports' reference register is the one
# nearest the mean arrival on them, as after the tree and the global route.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/route_first.spef
read_spef $results_dir/route_first.spef
read_sdc $::env(SDC_FILE)
reserve_revision_b_paths
unset_case_analysis [get_ports scan_en]
hold_port_buffers 1
if {$::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
}
hold_port_buffers 0
check_port_buffers route
set_case_analysis 0 [get_ports scan_en]

write_stage route

# CHECKS
drt::check_drc -output_file $results_dir/route_check.rpt
check_antennas
