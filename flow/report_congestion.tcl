set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports_dir $::env(REPORTS_DIR)
set report_name $::env(CONGESTION_REPORT_NAME)
file mkdir $reports_dir

# FILL BUS
source [file join [file dirname [info script]] fill_bus.tcl]

# GLOBAL ROUTE
# The route of the global route stage, with a report after every congestion round.
global_route -verbose \
  -congestion_report_file $reports_dir/$report_name.rpt \
  -congestion_report_iter_step 1

# MACROS AND CORE
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
set table [open $reports_dir/${report_name}_floorplan.tsv w]
puts $table "name\tmaster\txmin\tymin\txmax\tymax"
set core [$block getCoreArea]
puts $table [join [list core core [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]] \t]
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] \
    [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $table

# NETLIST TRACING
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The driver of a net behind buffers and inverters: a port name or a cell pin.
proc net_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_buffer $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list pin $driver]
    }
    set net [$input getNet]
  }
  return {}
}

# The cell pins and ports that a net reaches through buffers and inverters.
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc endpoint_text {endpoint} {
  if {$endpoint eq ""} { return "none" }
  lassign $endpoint kind object
  if {$kind eq "port"} { return "port $object" }
  set inst [$object getInst]
  return "[[$inst getMaster] getName] [$inst getName]/[[$object getMTerm] getName]"
}

# A net's bus, judged by its source and its loads in this order.
proc net_bus {net} {
  set source [net_source $net]
  if {[$net getSigType] eq "CLOCK"} { return [list clock [endpoint_text $source]] }
  set texts [list [endpoint_text $source]]
  foreach load [net_loads $net] { lappend texts [endpoint_text $load] }
  set source_text [lindex $texts 0]
  set load_texts [lrange $texts 1 end]
  set fill_bus {^port fb_|u_fill_bus_pipe\.}
  if {[regexp $fill_bus $source_text] || [lsearch -regexp $load_texts $fill_bus] >= 0} {
    return [list fill_bus $source_text]
  }
  if {[regexp {^fakeram_256x128 |u_read_select\.} $source_text] ||
      [lsearch -regexp $load_texts {^port (ld[01]_rsp_data|l2_evd_data)}] >= 0} {
    return [list read_data $source_text]
  }
  if {[lsearch -regexp $load_texts {^fakeram_256x128 .*/(addr_in|ce_in|we_in)}] >= 0} {
    return [list bank_control $source_text]
  }
  if {[regexp {^port l2_snp_addr|u_snoop_ctrl\.(compare_line|slot_line)} $source_text]} {
    return [list snoop_address $source_text]
  }
  if {[regexp {^port st_data|^fakeregfile_64x64 |u_store_data\.|u_commit_ctrl\.write_(data|mask)} $source_text] ||
      [lsearch -regexp $load_texts {^fakeregfile_64x64 .*/wdata_in|^fakeram_256x128 .*/wd_in}] >= 0} {
    return [list store_data $source_text]
  }
  if {[regexp {^port scan_} $source_text] || [lsearch -regexp $load_texts {/(SI|SE)$}] >= 0} {
    return [list scan $source_text]
  }
  return [list other $source_text [net_owner $source_text $load_texts]]
}

# The module of a net's source, or of most of its loads where the source has none.
proc net_owner {source_text load_texts} {
  if {[regexp {^\S+ ([^./]+)\.} $source_text -> module]} { return $module }
  set owners {}
  foreach text $load_texts {
    if {[regexp {^\S+ ([^./]+)\.} $text -> module]} { dict incr owners $module }
  }
  if {[dict size $owners] == 0} { return "top level" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
}

# NETS OF THE FIRST ROUND
# Each net named in the report of the first congestion round, with its bus.
set round_report $reports_dir/$report_name-1.rpt
if {![file exists $round_report]} {
  error "no report of the first congestion round ($round_report)"
}
set report [open $round_report]
set names {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach item [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $item]} { dict set names [string range $item 4 end] 1 }
    }
  }
}
close $report
set table [open $reports_dir/${report_name}_nets.tsv w]
puts $table "net\tbus\tsource\towner"
set unknown 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr unknown
    puts $table "$name\tnot found\t\t"
    continue
  }
  lassign [net_bus $net] bus source owner
  puts $table "$name\t$bus\t$source\t$owner"
}
close $table
puts "report congestion: [dict size $names] nets in the first round, $unknown not found"
