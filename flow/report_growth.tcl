set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# NETLIST TRACING
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The endpoints behind a cell, as group names: through buffers and inverters,
# and through up to three gates of logic, past which a load counts as logic.
# Other registers carry their module in the name (register:u_name).
proc endpoint_groups {inst} {
  set groups {}
  set pending [lmap net [output_nets $inst] { list $net 0 }]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} { lappend groups port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $load]} {
        foreach next [output_nets $load] { lappend pending [list $next $depth] }
      } elseif {[$master getName] eq "fakeram_256x128"} {
        lappend groups bank
      } elseif {[$master getName] eq "fakeregfile_64x64"} {
        lappend groups store_data
      } elseif {$pin eq "SI"} {
        lappend groups scan_hop
      } elseif {[$master isSequential] && [string match u_store_queue.* [$load getName]]} {
        lappend groups queue
      } elseif {[$master isSequential]} {
        lappend groups register:[lindex [split [$load getName] .] 0]
      } elseif {$depth < 3 && [dict size $seen] < 200} {
        foreach next [output_nets $load] { lappend pending [list $next [expr {$depth + 1}]] }
      } else {
        lappend groups logic
      }
    }
  }
  lsort -unique $groups
}

# Whether the cell that drives the input of a buffer is a hold buffer too.
proc after_hold {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold\d+$} [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

proc touches_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc on_clock_net {inst} {
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# CELL TABLE
set table [open $reports_dir/growth_cells.tsv w]
puts $table "name\tmaster\tarea\tsequential\tbuffer\tclock\tport\tendpoints\tafter_hold"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set buffer [is_buffer $inst]
  set endpoints ""
  set chained 0
  if {$buffer} {
    set endpoints [join [endpoint_groups $inst] ,]
    set chained [after_hold $inst]
  }
  puts $table [join [list [$inst getName] [$master getName] [format %.6f $area] \
    [expr {[$master isSequential] ? 1 : 0}] $buffer [on_clock_net $inst] [touches_port $inst] $endpoints $chained] \t]
}
close $table

# LIBRARY CELL AREAS
# The reference netlist can hold masters that no longer appear in the block.
set table [open $reports_dir/growth_masters.tsv w]
puts $table "master\tarea"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $table "[$master getName]\t[format %.6f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]"
  }
}
close $table

# CLOCK NETS
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
puts "report growth: [llength [$block getInsts]] instances, $clock_nets clock nets"
