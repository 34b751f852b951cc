source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE
# A first tree from the stock builder: every register and macro clock pin on
# one tree per clock, BUFx12 at the root, leaves clustered.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# The constraints switch to propagated clocks once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
write_stage cts

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area
