# The revision B reserve takes its base from the constraints: it follows a file with another setup uncertainty
# and stops on one that gives two. Run by make check-reserve-case with tclsh.
source [file join [file dirname [info script]] .. flow eco_reserve.tcl]
lassign $argv constraints work
set status 0
set base [constraints_setup_uncertainty $constraints]
puts "reserve case: the constraints give $base ps"
set handle [open $constraints]
set text [read $handle]
close $handle
regsub {(set_clock_uncertainty\s+-setup\s+)([0-9.]+)} $text {\1 41} other
set path [file join $work reserve_other.sdc]
set out [open $path w]; puts -nonewline $out $other; close $out
if {[catch {constraints_setup_uncertainty $path} value] || $value != 41} {
  puts "reserve case: a file with 41 ps gave '$value', not 41"; set status 1
} else {
  puts "reserve case: a file with 41 ps gives $value ps, as it must"
}
set path [file join $work reserve_two.sdc]
set out [open $path w]; puts $out $text; puts $out {set_clock_uncertainty -setup 45 [all_clocks]}; close $out
if {[catch {constraints_setup_uncertainty $path} message]} {
  puts "reserve case: a file with two setup uncertainties stops, as it must: $message"
} else {
  puts "reserve case: a file with two setup uncertainties gave $message and did not stop"; set status 1
}
exit $status
