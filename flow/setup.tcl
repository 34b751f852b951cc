# SETTINGS FROM THE MAKE INCLUDE
set design_name    $::env(DESIGN_NAME)
set platform_dir   $::env(PLATFORM_DIR)
set results_dir    $::env(RESULTS_DIR)

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# LIBRARIES
set vt_tags {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeregfile_64x64.lef

proc cell_libraries {lib_dir corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The macros ship a typical view only, so both corners read it and the
# constraints derate it.
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib \
                     $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# MACRO CLOCK INSERTION
# For the clock tree, a run-time copy of each macro view gives its clock
# pins MACRO_CLOCK_INSERTION ps of insertion delay, so that the tree builder
# delivers their clock that much ahead of the register leaves. Timing
# itself reads no insertion delay from a view.
proc view_with_insertion {lib delay_ps} {
  global results_dir
  set source [open $lib]
  set text [read $source]
  close $source
  set delay [format %.4f [expr {$delay_ps / 1000.0}]]
  set arcs {}
  foreach type {max_clock_tree_path min_clock_tree_path} {
    append arcs "\n        timing() {\n          timing_type : $type;\n          timing_sense : positive_unate;"
    append arcs "\n          cell_rise(scalar) { values(\"$delay\"); }\n          cell_fall(scalar) { values(\"$delay\"); }\n        }"
  }
  set count [regsub -all {(clock\s*:\s*true\s*;)} $text "\\1$arcs" text]
  if {$count == 0} {
    error "no clock pin in $lib"
  }
  file mkdir $results_dir/views
  set copy $results_dir/views/[file tail $lib]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  return $copy
}
# The setting gives one delay for every macro, or NAME=DELAY for each macro view.
if {[info exists ::env(MACRO_CLOCK_INSERTION)] && $::env(MACRO_CLOCK_INSERTION) ne ""} {
  set macro_libs [lmap lib $macro_libs {
    set delay $::env(MACRO_CLOCK_INSERTION)
    foreach entry $::env(MACRO_CLOCK_INSERTION) {
      if {[regexp {^([^=]+)=(.+)$} $entry -> name value]} {
        set delay [expr {$name eq [file rootname [file tail $lib]] ? $value : ""}]
        if {$delay ne ""} break
      }
    }
    if {$delay eq ""} {
      error "MACRO_CLOCK_INSERTION gives no delay for [file tail $lib]"
    }
    view_with_insertion $lib $delay
  }]
}

define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
  foreach lib [cell_libraries $platform_dir/lib/NLDM $tag] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
      continue
    }
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $design_name
}

read_sdc $::env(SDC_FILE)

# WIRE PARASITICS
source $platform_dir/setRC.tcl

# The platform's clock estimate is an M1-like 51 ohm/um, while the tree is
# routed on M4 to M7, so the clock takes the M5 values.
set_wire_rc -clock -layer M5

# With ESTIMATE_WITH_RULES, the estimates from placement and global routes are calibrated by the extraction
# rules, which are then read before the first estimate. Without them the clock stage's estimate put the long
# branches of the 1 GHz grade's tree up to 32 ps later than the extracted routed tree and short ones 0 to 5 ps
# later (run SG4): the builder balanced the tree to that, and 28.5 ps of register skew at SS became 43.2 ps
# when routed. With them the same placed tree reads within -5 to +8 ps of the routed one. The base and the
# 1 GHz grade both set it (see flow/flow.mk).
if {![info exists ::env(ESTIMATE_WITH_RULES)] || ![string is boolean -strict $::env(ESTIMATE_WITH_RULES)]} {
  error "setting ESTIMATE_WITH_RULES is missing or not 0 or 1"
}
if {$::env(ESTIMATE_WITH_RULES)} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# ROUTING LAYERS
# M1 carries only the cell pins and rails, so signal routes start on M2.
# The netlist has no tracks yet, so the floorplan stage goes without.
if {[info exists ::env(FLOW_INPUT_DB)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# CELLS KEPT OUT OF REPAIR
# Plain flops without a scan twin and the ultra-low Vt cells stay out of
# repair, so that every flop can be swapped and the SLVT share stays bounded.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# HOLD REPAIR
# The pattern for the small fractional sizes also bars the kit's hold delay
# cells. Hold repair gets them back, while setup repair, which took them as
# small buffers by the thousand, keeps to the plain ones.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]

# REVISION B RESERVE
source [file join [file dirname [info script]] eco_reserve.tcl]

# STAGE RESULTS
proc write_stage {name} {
  global results_dir
  write_db      $results_dir/$name.odb
  write_def     $results_dir/$name.def
  write_verilog $results_dir/$name.v
}
