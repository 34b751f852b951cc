# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, and what changes is routed again. Slew is repaired to 5% inside
# its limit, because the router's extraction read two long nets 3% faster than sign-off does (0.3303 and 0.3288 ns
# against 0.32 in run PW2).
repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -design_args {-slew_margin 5} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# LAST MARKERS
puts "post route: [finish_route] markers left"
puts "post route: [check_wiring] wiring faults"
