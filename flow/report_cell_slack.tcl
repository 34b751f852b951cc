set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# PARASITICS
# The slow corner's extracted wires, from a sign-off run or the flow's own extraction.
if {![info exists ::env(SLACK_SPEF)] || ![file exists $::env(SLACK_SPEF)]} {
  error "cell slack: no parasitics file in SLACK_SPEF"
}
read_spef -corner ss $::env(SLACK_SPEF)

# WORST SETUP SLACK OF EVERY CELL
# A cell's figure is the worst slack at its outputs at SS, in ps; a cell on no timed path has none.
set table [open $::env(REPORTS_DIR)/cell_slack.tsv w]
puts $table "instance\tcell\tslack_ps"
set timed 0
foreach inst [get_cells *] {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    incr timed
  }
  puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$worst"
}
close $table
puts "cell slack: [llength [get_cells *]] cells, $timed on timed paths"
report_worst_slack -max -digits 1
