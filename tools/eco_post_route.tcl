# ROUTED REPAIR OF THE ECO
# The patched paths start further from closure than a fresh route, so repair takes the router's extra
# rounds on top of its own.
repair_routed_timing -more_rounds \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# LAST MARKERS
puts "post route: [finish_route] markers left"
puts "post route: [check_wiring] wiring faults"
