set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set final_dir $results_dir/final
file mkdir $final_dir
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set rc_rules $platform_dir/rcx_patterns.rules

proc step {name} {
  global step_start
  set now [clock seconds]
  if {[info exists step_start]} {
    puts [format "eco step: %-22s %5d s" [lindex $step_start 1] [expr {$now - [lindex $step_start 0]}]]
  }
  set step_start [list $now $name]
}

proc timing_summary {tag} {
  puts "eco timing $tag:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# BASE TIMING
# Timing reads extracted wires only once they are written and read back as SPEF.
step extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/base.spef
read_spef $results_dir/base.spef
read_sdc $::env(SDC_FILE)
timing_summary before

# FILLERS OUT
step patch
remove_fillers

# INCREMENTAL ROUTING
# The router follows every net that the edits touch from here on.
global_route -start_incremental

# LOGIC PATCH
source [file join [file dirname [info script]] eco_logic.tcl]
::eco::patch $::env(ECO_NETLIST) $::env(ECO_BASE_NETLIST)
set new_cells [concat $::eco::created_cells $::eco::created_flops]
puts "eco: [llength $::eco::created_cells] gates and [llength $::eco::created_flops] flops added,\
      [llength $::eco::removed_cells] cells removed, $::eco::rewired_pins pins moved"

# ECO RESERVES
# The hard blockages beside the bank pins were kept free for this change. They go, and a new cell
# starts in the reserve nearest the cells it connects to. A cell whose neighbours lie more than
# ECO_RESERVE_REACH from every reserve (logic of the load pipes or the queue) starts among them.
step placement
set reserves {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
  set box [$blockage getBBox]
  lappend reserves [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "eco: [llength $reserves] reserves freed"
if {![llength $reserves]} { error "eco: the base layout has no ECO reserve" }

proc neighbour_centre {inst placed_name} {
  upvar $placed_name placed
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![info exists placed([$cell getName])]} continue
      lassign $placed([$cell getName]) cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {!$count} { return "" }
  list [expr {$x / $count}] [expr {$y / $count}]
}

array set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set placed([$inst getName]) [list $x $y]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $new_cells {
    set centre [neighbour_centre [$block findInst $name] placed]
    if {$centre ne ""} { set placed($name) $centre }
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![info exists placed($name)]} { error "eco: $name connects to no placed cell" }
  lassign $placed($name) x y
  set best ""
  foreach box $reserves {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  if {[lindex $best 0] <= $::env(ECO_RESERVE_REACH) * $dbu} {
    lassign [lrange $best 1 2] x y
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Unchanged cells are locked, so that legalisation moves only the new ones.
proc lock_base {new_cells} {
  global block locked
  set keep [dict create]
  foreach name $new_cells { dict set keep $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_base {} {
  global locked
  foreach {inst status} $locked { $inst setPlacementStatus $status }
  set locked {}
}
lock_base $new_cells
detailed_placement
unlock_base
check_placement -verbose

# CLOCK
# Each new flop hangs on the nearest leaf of the clk register tree. Leaves behind clock gates or of
# reg_clk are left out, and no buffer is added.
step clock_and_scan
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$cell getMaster] getName]]} { return "" }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  if {[clock_root $net] ne "clk"} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
puts "eco: [llength $leaves] leaves of the clk register tree"
foreach name $::eco::created_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  dict set ::eco::touched [[lindex $best 1] getName] 1
  puts [format "eco: %s on %s, %.1f um from its buffer" $name [[lindex $best 1] getName] \
          [expr {[lindex $best 0] / double($dbu)}]]
}

# SCAN
# A new flop goes into the chain of the nearest clk scan flop, right after it, and takes its enable
# from the flop that now follows it. The chain record for the shift simulation is written anew.
set record [open $::env(ECO_BASE_CHAINS)]
gets $record header
set chains [dict create]
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain position clock instance
  dict lappend chains $chain [list $clock $instance]
}
close $record
foreach name $::eco::created_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best ""
  dict for {chain entries} $chains {
    if {[lindex $entries 0 0] ne "clk"} continue
    for {set position 0} {$position < [llength $entries] - 1} {incr position} {
      set other [$block findInst [::eco::escape [lindex $entries $position 1]]]
      if {$other eq "NULL"} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $position] }
    }
  }
  lassign $best - chain position
  set entries [dict get $chains $chain]
  set next [$block findInst [::eco::escape [lindex $entries [expr {$position + 1}] 1]]]
  set shift_net [[$next findITerm SI] getNet]
  ::eco::connect $flop SI [$shift_net getName]
  ::eco::connect $next SI [[[$flop findITerm QN] getNet] getName]
  ::eco::connect $flop SE [[[$next findITerm SE] getNet] getName]
  dict set chains $chain [linsert $entries [expr {$position + 1}] [list clk [::eco::plain $name]]]
  puts "eco: $name in chain $chain at position [expr {$position + 1}]"
}
set record [open $::env(SCAN_CHAINS) w]
puts $record "chain\tposition\tclock\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    puts $record "$chain\t$position\t[lindex $entry 0]\t[lindex $entry 1]"
    incr position
  }
}
close $record

# LOCAL REPAIR
# Every cell of the base is held while repair runs, so that it sizes and buffers the new nets alone:
# the new cells sit in the reserves and drive long wires. Hold is repaired without margin, so that
# only endpoints that miss get buffers. New and resized cells are legalised with the rest locked.
step repair
global_connect
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 0
unset_dont_touch [get_cells *]
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::eco::touched [$net getName] 1 }
    }
  }
}
puts "eco: repair added or resized [llength $repaired] cells"
lock_base [concat $new_cells $repaired]
detailed_placement
unlock_base
check_placement -verbose

# ROUTING
# Wires of every touched net are removed, and the router connects them again.
step routing
set cleared 0
foreach name [dict keys $::eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
detailed_route -output_drc $results_dir/eco_route_drc.rpt -verbose 1

# ROUTED REPAIR
# As in the route stage, the routed design is repaired on extracted wires and the router clears its
# last markers, with the scan enable left free so that its tree is repaired too.
set_extraction_rules_file $rc_rules
unset_case_analysis [get_ports scan_en]
if {$::env(ECO_POST_ROUTE_TCL) ne ""} {
  source $::env(ECO_POST_ROUTE_TCL)
}
set_case_analysis 0 [get_ports scan_en]
drt::check_drc -output_file $results_dir/eco_route_check.rpt

# FILLERS
step fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# LAYOUT AND NETLIST
step write
write_stage final
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef

# TIMING ON EXTRACTED WIRES
step extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design_name.spef
read_spef $final_dir/$design_name.spef
read_sdc $::env(SDC_FILE)
timing_summary after
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_hold.rpt
step done
