# WORST PATHS BY ENDPOINT
# Writes the worst setup path of each of the PATHS_COUNT worst endpoints at SS in functional mode, with
# every point of its data path, for scripts/path_classes.py. Parasitics are estimated from placement, or
# from the global route where the database has one (PATHS_PARASITICS = placement or global_routing).
if {[info exists ::env(PATHS_CLOCK_BUILT)] && $::env(PATHS_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -$::env(PATHS_PARASITICS)
set out [open $::env(PATHS_FILE) w]
set count $::env(PATHS_COUNT)
set ends [find_timing_paths -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack]
puts "report_paths: [llength $ends] path ends"
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out "path\t$slack\t$start\t$end"
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set ref port
    if {[llength [get_cells -quiet -of_objects $pin]]} {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $out "point\t[get_property $point arrival]\t$name\t$ref\t[get_property $pin direction]"
  }
}
close $out
puts "report_paths: written $::env(PATHS_FILE)"
