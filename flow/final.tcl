set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set final_dir $results_dir/final
file mkdir $final_dir

# FILLERS
# Decap cells carry M1 obstructions, so the rules are checked again once the rows are filled.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $results_dir/final_drc.rpt

# LAYOUT AND NETLIST
# The DEF is written ahead of extraction, which drops the router's patches.
write_stage final
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_name.spef

# PORT BUDGETS
# The budgets follow the mean register arrival, which the extracted wires have moved.
read_sdc $::env(SDC_FILE)

# TIMING ON EXTRACTED WIRES
report_design_area
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/final_hold.rpt
report_clock_skew -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
