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

# Worst setup slack at the endpoints that the change reaches: each bank's address pins, the queue's
# picked flags and the load pipes.
proc group_slack {tag} {
  set groups [list picked {u_store_queue.entry_picked*/D} load_pipes {u_load_pipe_*/D} commit {u_commit_ctrl.*/D}]
  for {set bank 0} {$bank < 16} {incr bank} {
    lappend groups "bank$bank" "g_bank\\\[$bank\\\].u_bank_slice.u_bank.u_macro/addr_in*"
  }
  set line "eco slack $tag:"
  foreach {label pattern} $groups {
    set worst ""
    foreach pin [get_pins $pattern] {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    append line [format " %s %.1f" $label $worst]
  }
  puts $line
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
# The edit list comes from the base netlist: each new cell with its group and pins, and each base pin
# that moves to a new net. Names of the base are plain in the list, and the database escapes brackets.
namespace eval ::eco {
  variable created_cells {}
  variable created_flops {}
  variable swapped_cells {}
  variable touched [dict create]
  variable groups [dict create]
  proc escape {name} { string map {[ \\[ ] \\]} $name }
  proc plain {name} { string map {\\ {}} $name }
  proc net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }
  proc connect {inst pin name} {
    variable touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    set net [net $name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

set plan [open $::env(ECO_PLAN)]
set moved 0
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master group
      set lib_master [[ord::get_db] findMaster $master]
      if {$lib_master eq "NULL"} { error "eco: no master $master" }
      set inst [odb::dbInst_create $block $lib_master [::eco::escape $name]]
      if {$inst eq "NULL"} { error "eco: $name exists already" }
      dict lappend ::eco::groups $group [$inst getName]
      if {[$lib_master isSequential]} {
        lappend ::eco::created_flops [$inst getName]
      } else {
        lappend ::eco::created_cells [$inst getName]
      }
      foreach connection [lrange $fields 4 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin net
        ::eco::connect $inst $pin [::eco::escape $net]
      }
    }
    move {
      lassign $fields - name pin net
      set inst [$block findInst [::eco::escape $name]]
      if {$inst eq "NULL"} { error "eco: the base has no cell $name" }
      ::eco::connect $inst $pin [::eco::escape $net]
      incr moved
    }
    swap {
      # A base gate that takes one more input is replaced in place by a wider cell of the same name.
      lassign $fields - name master group extra
      set old [$block findInst [::eco::escape $name]]
      if {$old eq "NULL"} { error "eco: the base has no cell $name" }
      set lib_master [[ord::get_db] findMaster $master]
      if {$lib_master eq "NULL"} { error "eco: no master $master" }
      set connections [list Y [[$old findITerm Y] getNet]]
      foreach rename [lrange $fields 5 end] {
        regexp {^([^>]+)>(.*)$} $rename -> old_pin new_pin
        lappend connections $new_pin [[$old findITerm $old_pin] getNet]
      }
      lassign [$old getLocation] x y
      set orient [$old getOrient]
      set old_name [$old getName]
      odb::dbInst_destroy $old
      set inst [odb::dbInst_create $block $lib_master $old_name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set ::eco::touched [$net getName] 1
      }
      regexp {^([^=]+)=(.*)$} $extra -> pin net
      ::eco::connect $inst $pin [::eco::escape $net]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend ::eco::groups $group $old_name
      lappend ::eco::swapped_cells $old_name
    }
    default { error "eco: unknown edit: $line" }
  }
}
close $plan
set new_cells [concat $::eco::created_cells $::eco::created_flops]
dict for {group names} $::eco::groups { puts [format "eco: %-8s %3d cells" $group [llength $names]] }
puts "eco: [llength $::eco::created_cells] gates and [llength $::eco::created_flops] flops added,\
      [llength $::eco::swapped_cells] gates replaced by wider ones, $moved base pins moved"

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

# Repair may size and buffer only the given cells and their nets.
proc hold_base {free} {
  global block
  foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
  foreach name $free { [$block findInst $name] setDoNotTouch 0 }
}
proc release_base {} {
  global block
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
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
lock_base [concat $new_cells $::eco::swapped_cells]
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
# the new cells sit in the reserves and drive long wires. Hold is repaired to a margin of -1 ps, so that
# only endpoints that miss get buffers. New and resized cells are legalised with the rest locked.
step repair
global_connect
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
hold_base [concat $new_cells $::eco::swapped_cells]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
group_slack placed
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_buffering
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin -1 -hold_missed_only
group_slack repaired
set_case_analysis 0 [get_ports scan_en]
release_base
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
lock_base [concat $new_cells $::eco::swapped_cells $repaired]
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
# Only where the routed ECO misses, and only on its own cells, so that no base cell changes for margin
# alone. The scan enable is left free, so that the new flops' shift paths count too.
step routed_repair
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/eco_routed.spef
read_spef $results_dir/eco_routed.spef
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]
puts "eco: routed slack $routed_setup setup, $routed_hold hold"
group_slack routed
if {($routed_setup < 0 || $routed_hold < 0) && $::env(ECO_POST_ROUTE_TCL) ne ""} {
  set_extraction_rules_file $rc_rules
  hold_base [concat $new_cells $::eco::swapped_cells $repaired]
  set ::env(SETUP_SLACK_MARGIN) 0
  set ::env(HOLD_SLACK_MARGIN) -1
  source $::env(ECO_POST_ROUTE_TCL)
  release_base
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
group_slack after
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_hold.rpt
step done
