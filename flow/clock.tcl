# The macro views of this session give the macro clock pins CTS_MACRO_INSERTION
# of insertion delay, so the builder balances them about that much ahead of the
# registers.
set ::env(MACRO_CLOCK_INSERTION) $::env(CTS_MACRO_INSERTION)
source [file join [file dirname [info script]] setup.tcl]

# SINKS
set macros [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock == true"]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set core_register_pins [lmap pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == true"] {
  if {[string match {ICG*} [get_property [$pin instance] ref_name]]} continue
  if {[string match {fake*} [get_property [$pin instance] ref_name]]} continue
  set pin
}]
set front_register_pins [get_pins -of_objects [all_registers -clock reg_clk -edge_triggered] -filter "is_clock == true"]

# CLOCK GATES ON PORT ENABLES
# A clock gate whose enable comes from a port sits near the root, far ahead of the register to which the
# port's delay is referred, so its enable setup is one of the tightest input paths. The gates named in
# LVT_CLOCK_GATES take the LVT cell of the same size (same footprint), whose enable setup is about 16 ps
# shorter at SS, before the tree is built around them.
foreach name $::env(LVT_CLOCK_GATES) {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock gates: no instance $name"
  }
  set from [[$inst getMaster] getName]
  if {![regexp {^(ICG\S+_ASAP7_75t)_(R|SL)$} $from -> stem]} {
    error "clock gates: $name is $from, not a clock gate of another Vt"
  }
  set master [[ord::get_db] findMaster ${stem}_L]
  if {$master eq "NULL"} {
    error "clock gates: no master ${stem}_L"
  }
  $inst swapMaster $master
  puts "clock gates: $name from $from to ${stem}_L"
}

# CLOCK TREE
# The macros stay on the register tree, so that they share its buffers and
# track it across corners. The skew bound keeps the builder from spending
# skew on timing.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# FRONT END TREE
# A clock with only a few registers can come out of the builder without a
# buffer, which leaves the port driving the flops directly.
set front_net [get_nets -of_objects [get_ports reg_clk]]
set front_loads [get_pins -of_objects $front_net -filter "direction == input"]
if {[llength [get_pins $front_loads -filter "is_clock == true"]] > 0 && \
    [llength [get_cells -of_objects $front_loads -filter "ref_name =~ BUF*"]] == 0} {
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net [get_full_name $front_net] \
    -buffer_name clkbuf_reg_clk -net_name clknet_reg_clk
}

# LEGALIZE TREE
detailed_placement

# PROPAGATED CLOCKS
# Port budgets follow the tree, so the constraints are read again with it. The ports' delays are referred to
# the register nearest the mean arrival, chosen when the constraints are read, so the wires are estimated
# first: chosen without them, that register came out 12 ps early at FF on the wires, and hold repair padded
# every input by as much (the fill bus inputs of the 1 GHz grade, run SG1).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
reserve_revision_b_paths

# TREE REPORT
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc arrival_summary {pins scene} {
  set times [lmap pin $pins { clock_arrival $pin $scene }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

proc report_arrivals {label pins} {
  foreach scene {ss ff} {
    lassign [arrival_summary $pins $scene] early mean late
    puts [format "clock arrival %-10s %s: %4d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $label $scene [llength $pins] $early $late $mean [expr {$late - $early}]]
  }
}
report_arrivals registers $core_register_pins
report_arrivals macros $macro_clock_pins
report_arrivals gates [get_pins -of_objects $gates -filter "is_clock == true"]
report_arrivals front $front_register_pins
report_clock_skew -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_clock_latency -scenes ss -digits 1
report_clock_latency -scenes ff -digits 1

# TIMING REPAIR
report_tns -digits 1
report_wns -digits 1
# Sizing alone closes the misses after the tree. Given buffers too, repair
# bought a few tens of picoseconds with some 27,000 of them (+7% of cell area).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering {*}$::env(TREE_REPAIR_OPTIONS)
set cells_before_hold [llength [get_cells *]]
repair_hold $::env(HOLD_SLACK_MARGIN)
puts "hold repair: [expr {[llength [get_cells *]] - $cells_before_hold}] cells added"
restore_port_buffers cts

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Clock, repair and hold buffers came after the grid.
global_connect
write_stage cts

# TIMING REPORTS
estimate_parasitics -placement
report_arrivals registers $core_register_pins
report_arrivals macros $macro_clock_pins
report_clock_skew -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_design_area
set physical_only [get_cells -filter "ref_name =~ TAPCELL* || ref_name =~ FILLER* || ref_name =~ DECAP*" *]
puts "cells: [llength [get_cells *]], of which [llength $physical_only] taps and fill"
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $results_dir/cts_setup.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $results_dir/cts_hold.rpt
