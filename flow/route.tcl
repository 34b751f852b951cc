set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# GUIDES
read_guides $results_dir/groute.guide

# DETAILED ROUTE
detailed_route -output_drc $results_dir/route_drc.rpt -verbose 1

# ROUTED TIMING
# Repair on extracted wires, which reroutes what it changes, is a step of the router's own and
# stands in its hook.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
if {$::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
}

write_stage route

# CHECKS
drt::check_drc -output_file $results_dir/route_check.rpt
check_antennas
