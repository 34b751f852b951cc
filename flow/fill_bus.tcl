# NETS
# From each fill-bus data port through its buffers to the stage register.
set fill_bus_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {fb_*_data*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL" && [lsearch -exact $fill_bus_nets $net] < 0} {
    lappend fill_bus_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] || [$iterm isInputSignal] != $input} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] != $input && [$other getSigType] eq "SIGNAL"} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
}

# RULE
# These long runs across the array keep to FILL_BUS_LAYERS and take twice the
# usual spacing there, which cuts their coupling at a cost in tracks.
lassign [split $::env(FILL_BUS_LAYERS) -] fill_bus_bottom fill_bus_top
create_ndr -name fill_bus -spacing [list $fill_bus_bottom:$fill_bus_top *2]
foreach net $fill_bus_nets {
  assign_ndr -ndr fill_bus -net [$net getName]
}
puts "fill bus: [llength $fill_bus_nets] nets on $::env(FILL_BUS_LAYERS) at twice the spacing"
if {$::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
