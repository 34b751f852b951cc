# REVISION B RESERVE
# Revision B puts a gate level into the picked-flag, load-block and bank address paths, and in metal it cannot
# size their drivers. The base's repair therefore aims ECO_RESERVE ps beyond its margin at the registers and
# banks where these paths end, by a larger setup uncertainty at their clock pins. The constraints' own setup
# uncertainty is 30 ps. Sign-off and the reports after routing time the base without the reserve.
proc reserve_revision_b_paths {} {
  if {$::env(ECO_RESERVE) == 0} {
    return
  }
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
  set_clock_uncertainty -setup [expr {30 + $::env(ECO_RESERVE)}] $pins
  puts "revision B reserve: $::env(ECO_RESERVE) ps at [llength $pins] clock pins"
}
