# BOUNDS
# The register-port tree takes CTS_MAX_SKEW too, unless REG_CLOCK_MAX_SKEW
# gives it a bound of its own.
foreach name {CTS_MAX_SKEW MACRO_CLOCK_EARLY MACRO_CLOCK_EARLY_FF REG_CLOCK_MAX_SKEW} {
  if {$name eq "REG_CLOCK_MAX_SKEW" && (![info exists ::env($name)] || $::env($name) eq "")} {
    set ::env($name) $::env(CTS_MAX_SKEW)
  }
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "setting $name is missing or not a number"
  }
}
set skew_limit $::env(CTS_MAX_SKEW)
set front_skew_limit $::env(REG_CLOCK_MAX_SKEW)
# The lead shrinks at FF with the buffer delays that make it, so each corner has its own.
set macro_early_at [dict create ss $::env(MACRO_CLOCK_EARLY) ff $::env(MACRO_CLOCK_EARLY_FF)]
# The macro pins are leaves of the register tree offset by the lead, so they
# are held to the same balance as the registers: a window as wide as the skew
# bound, centred on that lead.
set macro_tolerance [expr {$skew_limit / 2.0}]

# DESIGN
# A database comes in as FLOW_INPUT_DB. A DEF (CLOCK_DEF) needs the netlist
# that was written with it, which is linked first and then takes the DEF's
# placement and wires.
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_DEF)]} {
  unset -nocomplain ::env(FLOW_INPUT_DB)
  set ::env(SYNTH_NETLIST_FILES) [expr {[info exists ::env(CLOCK_NETLIST)] ? $::env(CLOCK_NETLIST)
                                        : "[file rootname $::env(CLOCK_DEF)].v"}]
}
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(CLOCK_DEF)]} {
  read_def -floorplan_initialize $::env(CLOCK_DEF)
  read_def -incremental $::env(CLOCK_DEF)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
set work_dir [expr {[info exists ::env(CLOCK_WORK_DIR)] ? $::env(CLOCK_WORK_DIR)
                    : [file normalize [file join [file dirname [info script]] .. build layoutcheck]]}]
file mkdir $work_dir

# PARASITICS
# A SPEF given in CLOCK_SPEF (or CLOCK_SPEF_SS and CLOCK_SPEF_FF) is read
# for each corner. Without one a routed database is extracted and a placed
# one estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_files {}
foreach corner {ss ff} {
  foreach name [list CLOCK_SPEF_[string toupper $corner] CLOCK_SPEF] {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      dict set spef_files $corner $::env($name)
      break
    }
  }
}
if {[dict size $spef_files] == 1} {
  error "a SPEF is given for one corner only"
}
if {[dict size $spef_files] == 2} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics "read from SPEF"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/clock_report.spef
  read_spef $work_dir/clock_report.spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set design_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : $::env(FLOW_INPUT_DB)}]
puts "clock report: [file tail $design_file], parasitics $parasitics"

set failed 0
proc judge {name ok figure why} {
  global failed
  if {$ok} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure, $why"
    incr failed
  }
}

# ARRIVALS
# Early and late arrivals differ only by the derates, so their mean is the
# tree's own delay. A leaf with no rising arrival of its clock is unclocked.
proc leaf_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc arrivals {pins clock scene} {
  set times {}
  set unclocked {}
  foreach pin $pins {
    set time [leaf_arrival $pin $clock $scene]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend times [list [get_full_name $pin] $time]
    }
  }
  list [lsort -real -index 1 $times] $unclocked
}

proc mean_of {times} {
  expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / double([llength $times])}
}

# LEAVES
set macros [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock == true"]
proc register_leaves {clock} {
  lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set pin
  }
}

# CLOCKS AND CORNERS
foreach clock {clk reg_clk} {
  set leaves [register_leaves $clock]
  set limit [expr {$clock eq "clk" ? $skew_limit : $front_skew_limit}]
  foreach corner {ss ff} {
    lassign [arrivals $leaves $clock $corner] times unclocked
    if {[llength $times] == 0} {
      judge $clock.$corner.insertion 0 "no register leaves with an arrival" "the clock reaches no register"
      continue
    }
    set early [lindex $times 0]
    set late [lindex $times end]
    set mean [mean_of $times]
    judge $clock.$corner.insertion [expr {[llength $unclocked] == 0}] \
      [format "%.1f / %.1f / %.1f ps (min / mean / max) at %d register leaves" \
         [lindex $early 1] $mean [lindex $late 1] [llength $times]] \
      "[llength $unclocked] leaves unclocked, first [lindex $unclocked 0]"
    set skew [expr {[lindex $late 1] - [lindex $early 1]}]
    judge $clock.$corner.skew [expr {$skew <= $limit}] \
      [format "%.1f ps between %s and %s, at most %g ps" $skew [lindex $early 0] [lindex $late 0] $limit] \
      "the register leaves are not balanced"

    if {$clock ne "clk"} continue

    # EARLY MACRO CLOCK
    set macro_early [dict get $macro_early_at $corner]
    lassign [arrivals $macro_clock_pins $clock $corner] macro_times macro_unclocked
    if {[llength $macro_times] == 0 || [llength $macro_unclocked] > 0} {
      judge clk.$corner.macro_lead 0 "[llength $macro_unclocked] macro clock pins unclocked" \
        "every macro clock pin must be on the register tree"
      continue
    }
    set lead [expr {$mean - [mean_of $macro_times]}]
    judge clk.$corner.macro_lead [expr {abs($lead - $macro_early) <= $macro_tolerance}] \
      [format "macro clock pins %.1f ps ahead of the register mean on average, want %g +/- %g" \
         $lead $macro_early $macro_tolerance] \
      "the macro clocks do not lead by the planned margin"
    set most [expr {$mean - [lindex $macro_times 0 1]}]
    set least [expr {$mean - [lindex $macro_times end 1]}]
    set outside [lmap item $macro_times {
      if {abs($mean - [lindex $item 1] - $macro_early) <= $macro_tolerance} continue
      format "%s %.1f" [lindex $item 0] [expr {$mean - [lindex $item 1]}]
    }]
    judge clk.$corner.macro_pins [expr {[llength $outside] == 0}] \
      [format "%d pins from %.1f (%s) to %.1f ps (%s) ahead, want %g to %g" [llength $macro_times] \
         $least [lindex $macro_times end 0] $most [lindex $macro_times 0 0] \
         [expr {$macro_early - $macro_tolerance}] [expr {$macro_early + $macro_tolerance}]] \
      "[llength $outside] outside, latest [lindex $outside end]"
  }
}

# REGISTER PORT TREE
# The register-port clock must be buffered before its registers, never
# driven by the port alone.
set port_net [get_nets -of_objects [get_ports reg_clk]]
set port_loads [get_pins -of_objects $port_net -filter "direction == input"]
set port_buffers [get_cells -of_objects $port_loads -filter "ref_name =~ BUF* || ref_name =~ INV*"]
set port_leaves [get_pins $port_loads -filter "is_clock == true" -quiet]
judge reg_clk.tree [expr {[llength $port_buffers] > 0 && [llength $port_leaves] == 0}] \
  "the port drives [llength $port_buffers] buffer(s) and [llength $port_leaves] register clock pin(s)" \
  "the register-port clock has no tree"

puts "clock_report: $failed failed"
if {$failed} {
  exit 1
}
