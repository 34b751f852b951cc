lassign $argv source_list output_dir
set top swiftlet_stb
# The platform comes from the flow's install, and the constraints from the make include (the block's
# functional SDC, or a speed grade's).
if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$top.func.sdc"}]
set_thread_count 4

# LIBRARIES
# Slow corner only. The memory views come last because the first file sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef -library [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQx4 and DFFLQx4 have Q only,
# and the asynchronous flop and the latches have none. Scan flops come only from the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# RTL
set sources {}
set list_dir [file dirname [file normalize $source_list]]
foreach line [split [read [open $source_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "*/models/*" $line]} continue
  if {![file exists $line]} { set line [file join $list_dir $line] }
  lappend sources $line
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their RTL names and values for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and cells are then grouped by module, so that flat names
# begin with the instance of their unit.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# The clock gates come from the clock_gate wrapper and stay as written, even where an enable looks constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $output_dir/stages

# REPORTS
report_results > $output_dir/$top.synth.results.txt
report_cell_usage > $output_dir/$top.synth.cells.txt
report_checks -path_count 20 > $output_dir/$top.synth.paths.txt
write_netlist -flat -paths $output_dir/$top.synth.v

# CELLS BY UNIT
# Each cell counts for the top-level instance that holds it, with bus indexes of generated units dropped.
set units {}
set flavors {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit $top
  if {[regexp {^([^/.]+)[/.]} $name -> head]} { set unit [regsub {\[[0-9]+\]$} $head {}] }
  dict lappend units $unit [get_property $cell area]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} { dict incr flavors $flavor }
}
set report [open $output_dir/$top.synth.units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set areas [dict get $units $unit]
  set area [expr [join $areas +]]
  puts $report [format "%-24s %8d %12.1f" $unit [llength $areas] $area]
  incr total_cells [llength $areas]
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
puts $report ""
set standard [expr [join [dict values $flavors] +]]
foreach flavor {R L SL} {
  set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
  puts $report [format "%-24s %8d %11.1f%%" "flavor $flavor" $count [expr {100.0 * $count / $standard}]]
}
close $report
