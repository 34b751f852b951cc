# PORT BUFFER CASE
# The port buffer check of the route stage (check_port_buffers in flow/port_buffers.tcl) must pass on the
# database as built and refuse a copy in which one input port's buffer is taken out and its loads moved onto
# the port's net. The edit is made in memory only; nothing is written.
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

if {[catch {check_port_buffers baseline} message]} {
  puts "port buffer case: the unedited database fails: $message"
  exit 1
}

# BAD INPUT
# The first input port, clocks aside, whose only load is a buffer that drives logic.
set chosen ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set out [[$buffer findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
  }
  set logic [lsearch -all -inline -not -regexp [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] \
               $::port_buffer_pattern]
  if {[llength $logic] == 0} continue
  set chosen [list $bterm $net $buffer $loads]
  break
}
if {$chosen eq ""} {
  puts "port buffer case: no input port with a buffer that drives logic was found"
  exit 1
}
lassign $chosen bterm net buffer loads
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
odb::dbInst_destroy $buffer
puts "port buffer case: the buffer of [$bterm getName] taken out, [llength $loads] loads moved onto the port's net"

if {[catch {check_port_buffers case} message]} {
  if {[string first [$bterm getName] $message] < 0} {
    puts "port buffer case: refused, but the message does not name [$bterm getName]: $message"
    exit 1
  }
  puts "port buffer case: refused as it must: $message"
  exit 0
}
puts "port buffer case: the edited database passed, must not"
exit 1
