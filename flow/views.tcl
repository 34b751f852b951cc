# One corner a session: with both corners loaded, the fast view takes the slow clock-to-output.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set final_dir $results_dir/final

# CONSTRAINTS OF THE MODE
write_sdc -digits 4 $final_dir/$design_name.$::env(VIEW_MODE).sdc

# TIMING VIEW
if {$::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
  read_spef -corner $corner $final_dir/$design_name.spef
  write_timing_model -corner $corner -library_name ${design_name}_$corner \
    $final_dir/${design_name}_$corner.lib
}
