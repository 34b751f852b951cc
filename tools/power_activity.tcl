if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
foreach name {FLOW_INPUT_DB SDC_FILE POWER_VCD POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {FLOW_INPUT_DB SDC_FILE POWER_VCD} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { error "$name: $::env($name) is missing or empty" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set table_file $::env(POWER_TABLE)
set scope [expr {[info exists ::env(POWER_SCOPE)] && $::env(POWER_SCOPE) ne "" ? $::env(POWER_SCOPE) : "swiftlet_stb_tb/dut"}]
suppress_message STA 1212

# TYPICAL LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} { error "power: [llength $files] TT libraries for $group $vt, not one" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# LAYOUT AND CONSTRAINTS
read_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TYPICAL PARASITICS
# POWER_SPEF reads a typical extraction made elsewhere. Otherwise power sees the extracted wires only once
# they are written and read back.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set spef_file [file rootname $table_file].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

# ACTIVITY OF THE TEST
# Taken without -glitch. The sign-off workload's activity comes from a zero-delay run, so both figures leave
# glitches out alike. -glitch would also replay at most 4096 clock edges of a run of some 21,500 cycles.
report_power_profile -input_vcd $::env(POWER_VCD) -scope $scope
report_power

# PIN ACTIVITY
# The memory views have no function, so their read data move at random and not as in the test. Pins on
# those nets are counted apart.
set memories {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { dict set memories [$master getName] 1 }
  }
}
set random_nets {}
foreach inst [sta::network_leaf_instances] {
  if {![dict exists $memories [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} { dict set random_nets [$pin net] 1 }
  }
}
set simulated 0
set random 0
set unsimulated 0
foreach inst [sta::network_leaf_instances] {
  set timed [expr {[$inst liberty_cell] ne "NULL"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {!$timed || [lindex [get_property $pin activity] 2] ne "simulated"} {
      incr unsimulated
    } elseif {[dict exists $random_nets [$pin net]]} {
      incr random
    } else {
      incr simulated
    }
  }
}
set pins [expr {$simulated + $random + $unsimulated}]
puts "power activity: $pins pins, $simulated from the test, [expr {$random + $unsimulated}] not\
  ($random at random on [dict size $random_nets] memory outputs, $unsimulated with no simulated activity)"
if {$simulated == 0} { error "power: no pin took its activity from the test" }

# INSTANCE TABLE
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  incr count
}
close $table
puts "power table: $count instances in $table_file"
