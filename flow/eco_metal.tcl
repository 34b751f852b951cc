set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set final_dir $results_dir/final
file mkdir $final_dir
set block [ord::get_db_block]
set rc_rules $platform_dir/rcx_patterns.rules

proc step {name} {
  global step_start
  set now [clock seconds]
  if {[info exists step_start]} {
    puts [format "eco step: %-22s %5d s" [lindex $step_start 1] [expr {$now - [lindex $step_start 0]}]]
  }
  set step_start [list $now $name]
}

proc escape {name} { string map {[ \\[ ] \\]} $name }
proc ::eco_plain {name} { string map {\\ {}} $name }

# Where each cell stands, with its master, so that the end of the stage can show that none changed.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# CONNECTIONS
# The connection list names every pin that moves to another net: spare inputs leave their tie, spare
# outputs and base pins join new nets. Nothing is added, removed, moved or resized.
step connect
set places_before [cell_places]
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if {$repair_mode} { remove_fillers }
global_route -start_incremental

# Spares and their ties may not be touched in the base, so they are free while their pins move.
set kept {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    lappend kept $object
    $object setDoNotTouch 0
  }
}
set touched [dict create]
set list [open $::env(ECO_CONNECTIONS)]
set count 0
set connected {}
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] kind name pin net_name
  if {$kind ne "connect"} { error "eco: unknown edit: $line" }
  set inst [$block findInst [escape $name]]
  if {$inst eq "NULL"} { error "eco: the base has no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet [escape $net_name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block [escape $net_name]] }
  $iterm connect $net
  dict set touched [$net getName] 1
  lappend connected $name $pin $net_name
  incr count
}
close $list
puts "eco: $count pins connected again, [dict size $touched] nets touched"

# Every tie that lost all its loads still stands, since the base layers may not change.
set idle 0
foreach inst [$block getInsts] {
  if {![string match spare_*_tie_* [$inst getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [$net getITermCount] == 1} { incr idle }
}
puts "eco: $idle spare ties drive nothing now"

# SPARE BUFFERS
# A touched net whose driver now switches slower than ECO_SLEW_PS at SS gets the nearest free spare
# buffer within ECO_BUFFER_REACH um of its driver, or, behind a buffer, of the middle of a net longer than
# twice that. A base
# driver keeps its own loads and the buffer takes the loads that the ECO added, so that the base's paths
# see one more pin. A spare driver hands all its loads to the buffer. Nothing is sized.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} { return 0 }
  }
  return 1
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The spare buffers taken here are listed beside the connection list, for the spare check.
set buffered 0
set buffer_list [open $results_dir/spare_buffers.tsv w]
set added_loads [dict create]
foreach {name pin net_name} $connected {
  dict lappend added_loads $net_name [list $name $pin]
}

proc spare_buffers {round routed} {
  global block touched added_loads buffered

  step "buffers $round"
  if {$routed} {
    extracted_timing
  } else {
    estimate_parasitics -placement
  }
  puts "eco timing before buffers $round:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set slow {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $::env(ECO_SLEW_PS)} { lappend slow [list $slew $net $driver] }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] && [spare_free $inst]} {
      lappend buffers $inst
    }
  }
  puts "eco: round $round, [llength $slow] slow nets, [llength $buffers] free spare buffers"
  if {![llength $slow]} { return 0 }
  if {$routed} { global_route -start_incremental }
  foreach entry [lsort -real -decreasing -index 0 $slow] {
    lassign $entry slew net driver
    set source [$driver getInst]
    set base_driver [expr {![string match spare_* [$source getName]]}]
    set moved {}
    set added [expr {[dict exists $added_loads [::eco_plain [$net getName]]] ? [dict get $added_loads [::eco_plain [$net getName]]] : {}}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set key [list [::eco_plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
      if {!$base_driver || [lsearch -exact $added $key] >= 0} {
        lappend moved $iterm
      }
    }
    # Behind a base driver, the added load with the least setup slack stays on the driver, so that the
    # buffer is not put on the ECO's own worst path.
    if {$base_driver && [llength $moved] > 1} {
      set worst ""
      foreach iterm $moved {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $iterm] }
      }
      if {$worst ne ""} { set moved [lsearch -all -inline -not -exact $moved [lindex $worst 1]] }
    }
    if {![llength $moved] || ![llength $buffers]} continue
    lassign [$source getLocation] x y
    lassign [centre [lmap iterm $moved { $iterm getInst }]] lx ly
    if {[string match BUF* [[$source getMaster] getName]] && abs($lx - $x) + abs($ly - $y) > 2 * $::env(ECO_BUFFER_REACH) * 1000} {
      set x [expr {($x + $lx) / 2}]
      set y [expr {($y + $ly) / 2}]
    }
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
    }
    lassign $best distance buffer
    if {$distance > $::env(ECO_BUFFER_REACH) * 1000} {
      puts [format "eco: %s (%.0f ps) has no free spare buffer within %s um" [$net getName] $slew $::env(ECO_BUFFER_REACH)]
      continue
    }
    set buffers [lsearch -all -inline -not -exact $buffers $buffer]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts $::buffer_list "connect\t[::eco_plain [$buffer getName]]\tA\t[::eco_plain [$net getName]]"
    set outlet [odb::dbNet_create $block "eco_spare_buffer_${round}_[incr buffered]"]
    [$buffer findITerm Y] connect $outlet
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $outlet
    }
    dict set touched [$net getName] 1
    dict set touched [$outlet getName] 1
    puts [format "eco: %s (%.0f ps) takes %s for %d loads, %.1f um from its place" [$net getName] $slew \
            [$buffer getName] [llength $moved] [expr {$distance / 1000.0}]]
  }
  if {$routed} { route_touched $round }
  return 1
}

# LOCAL REPAIR
# With ECO_REPAIR the spares that the ECO takes may be sized and their nets buffered, while every other
# cell is held. Setup repair only sizes and buffers: taking out a buffer or rebuilding logic would remove
# spares that the edit list uses. New and resized cells are legalised with the rest locked, so revision B then adds and
# moves cells, fewer than the directed ECO without spares.
proc hold_all_but {free} {
  global block
  foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
  foreach inst $free { $inst setDoNotTouch 0 }
}

set repaired {}
if {$repair_mode} {
  step repair
  global_connect
  set used {}
  foreach {name pin net_name} $connected {
    if {[string match spare_* $name]} { dict set used $name 1 }
  }
  set free [lmap name [dict keys $used] { $block findInst [escape $name] }]
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  hold_all_but $free
  foreach inst $free { $inst setPlacementStatus PLACED }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -sequence size
  repair_design
  repair_timing -setup -setup_margin 0 -sequence size,buffer
  repair_timing -hold -hold_margin -1 -hold_missed_only
  set_case_analysis 0 [get_ports scan_en]
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
      }
    }
  }
  # A spare that repair moved without sizing goes back to its site, so that only new and resized cells move.
  foreach name [dict keys $used] {
    set inst [$block findInst [escape $name]]
    if {$inst eq "NULL"} { error "eco: repair removed the spare $name" }
    if {[lsearch -exact $repaired $inst] < 0} {
      lassign [dict get $places_before [$inst getName]] master x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
  }
  puts "eco: repair added or resized [llength $repaired] cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $repaired $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked { $inst setPlacementStatus $status }
  check_placement -verbose
}

# ROUTING
# The touched nets lose their wires and the router connects them again. The router may still move
# neighbouring wires where it needs room.
proc route_touched {round} {
  global block touched results_dir
  set cleared 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets cleared"
  global_route -end_incremental -congestion_report_file $results_dir/eco_congestion_$round.rpt
  detailed_route -output_drc $results_dir/eco_route_drc_$round.rpt -verbose 1
}

proc extracted_timing {} {
  global results_dir rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/eco_routed.spef
  read_spef $results_dir/eco_routed.spef
  read_sdc $::env(SDC_FILE)
}

step routing
route_touched 0
for {set round 1} {$round <= $::env(ECO_BUFFER_ROUNDS)} {incr round} {
  if {![spare_buffers $round 1]} break
}

close $buffer_list

# ROUTED REPAIR
# With ECO_REPAIR, and only where the routed ECO misses, on its own cells.
if {$repair_mode} {
  step routed_repair
  unset_case_analysis [get_ports scan_en]
  extracted_timing
  unset_case_analysis [get_ports scan_en]
  set routed_setup [worst_slack -max]
  set routed_hold [worst_slack -min]
  puts "eco: routed slack $routed_setup setup, $routed_hold hold"
  if {($routed_setup < 0 || $routed_hold < 0) && $::env(ECO_POST_ROUTE_TCL) ne ""} {
    set_extraction_rules_file $rc_rules
    hold_all_but [concat $free $repaired]
    set ::env(SETUP_SLACK_MARGIN) 0
    set ::env(HOLD_SLACK_MARGIN) -1
    source $::env(ECO_POST_ROUTE_TCL)
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  }
  set_case_analysis 0 [get_ports scan_en]
}
foreach object $kept { $object setDoNotTouch 1 }
drt::check_drc -output_file $results_dir/eco_route_check.rpt

# FILLERS
if {$repair_mode} {
  step fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# BASE LAYERS
step check
set changed 0
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { incr changed }
}
if {$repair_mode} {
  puts "eco: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $places_before]}] added, fill included"
} elseif {$changed || [dict size $places_before] != [llength [$block getInsts]]} {
  error "eco: $changed cells changed and [expr {[llength [$block getInsts]] - [dict size $places_before]}] added"
} else {
  puts "eco: every cell in its place, with its master"
}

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
puts "eco timing after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $results_dir/eco_hold.rpt
step done
