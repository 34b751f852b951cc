# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, and what changes is routed again.
repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# LAST MARKERS
puts "post route: [finish_route] markers left"
puts "post route: [check_wiring] wiring faults"
