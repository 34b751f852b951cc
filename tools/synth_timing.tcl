set netlist $::env(TIMING_NETLIST)
set mode $::env(TIMING_MODE)
set output $::env(TIMING_OUTPUT)
set top swiftlet_stb
if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_prefix [expr {[info exists ::env(TIMING_SDC_PREFIX)] ? $::env(TIMING_SDC_PREFIX) : "constraints/$top"}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
read_verilog $netlist
link_design $top
read_sdc $sdc_prefix.$mode.sdc

# CHECKS
# Unplaced, so every net counts its pins alone.
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output.paths.txt
report_checks -path_delay max -group_path_count 2000 -slack_max 0 -format end -digits 1 > $output.violators.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output.hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
