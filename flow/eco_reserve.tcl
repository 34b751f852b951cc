# REVISION B RESERVE
# Revision B puts a gate level into the picked-flag, load-block and bank address paths, and in metal it cannot
# size their drivers. The base's repair therefore aims ECO_RESERVE ps beyond its margin at the registers and
# banks where these paths end, by a larger setup uncertainty at their clock pins: the constraints' own setup
# uncertainty plus the reserve. Sign-off and the reports after routing time the base without the reserve.

# The setup uncertainty that the constraints give all clocks, read from the file that read_sdc took. A file
# that gives none, or several that differ, stops the flow, since the reserve would then mean another margin.
proc constraints_setup_uncertainty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match #* $line]} continue
    if {[regexp {^set_clock_uncertainty\s+(.*)$} $line -> arguments] && [string match *-setup* $arguments]} {
      if {![regexp {\-setup\s+([0-9.]+)\s+\[all_clocks\]} $arguments -> value]} {
        error "revision B reserve: a setup uncertainty that is not for all clocks: $line"
      }
      lappend values $value
    }
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    error "revision B reserve: [llength $values] setup uncertainties for all clocks in $path ($values)"
  }
  return [lindex $values 0]
}

proc reserve_revision_b_paths {} {
  if {$::env(ECO_RESERVE) == 0} {
    return
  }
  set base [constraints_setup_uncertainty $::env(SDC_FILE)]
  set patterns {
    u_store_queue.entry_picked*/CLK
    u_load_pipe_*.candidate*/CLK
    g_bank*.u_bank_slice.load_read_q*/CLK
    g_bank*.u_bank_slice.u_bank.u_macro/clk
  }
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    error "revision B reserve: no clock pin matches"
  }
  set_clock_uncertainty -setup [expr {$base + $::env(ECO_RESERVE)}] $pins
  puts "revision B reserve: $::env(ECO_RESERVE) ps over the constraints' $base ps at [llength $pins] clock pins"
}
