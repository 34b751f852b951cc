# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, and what changes is routed again. Slew is repaired to 5% inside
# its limit, because the router's extraction read two long nets 3% faster than sign-off does (0.3303 and 0.3288 ns
# against 0.32 in run PW2).
repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -design_args {-slew_margin 5} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# FILL BUS
# The router's extraction reads the fill bus's nets lighter than sign-off does, up to 12% (on the mended base,
# the 232 fill-bus nets above 8 fF read 1.07 times as heavy at sign-off at the 95th percentile, and net11503
# 1.12 times, against 1.02 for the other nets), and their port buffers are held from repair. A second pass
# repairs their slew alone under FILL_BUS_MAX_SLEW, with every other net held. The lower limit stays for the
# rest of the stage, which only writes its results.
set other_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "fill_bus"} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  lappend other_nets [$net getName]
}
set_dont_touch [get_nets $other_nets]
set_max_transition $::env(FILL_BUS_MAX_SLEW) [current_design]
repair_routed_timing -skip_hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
unset_dont_touch [get_nets $other_nets]

# LAST MARKERS
puts "post route: [finish_route] markers left"
puts "post route: [check_wiring] wiring faults"
