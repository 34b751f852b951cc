source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# MEASURED AREAS
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "measured: macros %.0f um2, cells %.0f um2" $macro_area $cell_area]

# Until the netlist is frozen the outline can be held to a given cell area
# (CORE_CELL_AREA), so that a partial netlist still gets the planned outline.
if {$::env(CORE_CELL_AREA) ne ""} {
  set cell_area $::env(CORE_CELL_AREA)
  puts [format "outline from the given cell area %.0f um2" $cell_area]
}

# OUTLINE
set site_width   0.054
set row_height   0.27
set outline_step 2.16   ;# 8 rows and 45 M4 pitches, so the north row's pins meet M4 tracks
set margin       $::env(CORE_MARGIN)

set core_area [expr {($macro_area + $cell_area * $::env(CELL_AREA_GROWTH)) \
                     / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [snap [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}] $outline_step]
set core_width  [snap [expr {$core_height / $::env(CORE_ASPECT_RATIO)}] $outline_step]
# A speed grade keeps the outline of release 1.1 as fixed figures (CORE_OUTLINE, width and height of the
# core), so that a larger netlist does not round the core up and move every pin.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  puts [format "outline from the given core %.3f x %.3f um" $core_width $core_height]
}
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
puts [format "core %.3f x %.3f um (%.0f um2)" $core_width $core_height \
        [expr {$core_width * $core_height}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# MACRO SETS
set banks {}
set store_data {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { lappend banks $inst }
    fakeregfile_64x64 { lappend store_data $inst }
  }
}
if {[llength $banks] != 16 || [llength $store_data] != 2} {
  error "expected 16 banks and 2 store-data macros, found [llength $banks] and [llength $store_data]"
}

set bank_width  [micron [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [micron [[[lindex $banks 0] getMaster] getHeight]]
set store_height [micron [[[lindex $store_data 0] getMaster] getHeight]]

# REGIONS
# Each way owns a strip of two facing bank pairs. The east region keeps
# EAST_REGION_WIDTH for the L2 and register-port pins' buffers and port
# registers, and the west region (store queue, load pipes and the units that
# the placer draws beside them) takes the rest.
set channel     $::env(PIN_CHANNEL_WIDTH)
set halo        $::env(MACRO_HALO)
# Banks of neighbouring strips stand back to back. Their M4 obstructions cover the whole
# macro, and at the 0.02 um left by rounding they broke the wide-metal spacing, so each strip
# keeps 1 um more.
set strip_width [expr {ceil((2 * $bank_width + $channel + 1.0) / $site_width) * $site_width}]
set spare_width [expr {$core_width - 4 * $strip_width}]
if {$spare_width < 50.0} {
  error [format "core width %.1f um leaves %.1f um for the west and east regions" \
           $core_width $spare_width]
}
set east_width [snap $::env(EAST_REGION_WIDTH) $site_width]
set west_width [expr {$spare_width - $east_width}]
set array_llx  [expr {$core_llx + $west_width}]
set array_urx  [expr {$array_llx + 4 * $strip_width}]
set north_y    [expr {$core_ury - $bank_height}]
set south_y    $core_lly
puts [format "west region %.2f um, strips 4 x %.2f um, east region %.2f um, central channel %.2f um" \
        $west_width $strip_width $east_width [expr {$north_y - $south_y - $bank_height}]]

# BANKS
# The way and word of a bank are the first two indices in its hierarchical
# name (u_bank_w1_k2/..., g_way[1].g_word[2]...), or one index (way * 4 +
# word). Words 0 and 1 sit in the north row, 2 and 3 in the south row; in
# each row the left bank is mirrored so that the pair faces its pin channel,
# and the south row is flipped so that the read-data pins (the lowest 37 um
# of the pin edge) face the central channel.
set bank_slots {}
foreach inst $banks {
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] >= 2} {
    lassign $numbers way word
  } elseif {[llength $numbers] == 1} {
    set way  [expr {[lindex $numbers 0] / 4}]
    set word [expr {[lindex $numbers 0] % 4}]
  } else {
    error "bank $name carries no way and word"
  }
  if {$way > 3 || $word > 3 || "$way $word" in $bank_slots} {
    error "bank $name decodes to way $way word $word, which is out of range or taken"
  }
  lappend bank_slots "$way $word"

  set x [expr {$array_llx + $way * $strip_width}]
  if {$word % 2 == 1} {
    set x [expr {$x + $bank_width + $channel}]
  }
  switch $word {
    0 { set y $north_y ; set orient MY }
    1 { set y $north_y ; set orient R0 }
    2 { set y $south_y ; set orient R180 }
    3 { set y $south_y ; set orient MX }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts [format "bank way %d word %d  %-40s %s at %.3f %.3f" $way $word $name $orient $x $y]
}

# STORE-DATA MACROS
# Both sit against the west edge, one on each side of the central channel,
# with their pins facing east into the store queue and their read data
# toward the channel.
set store_names [lsort [lmap inst $store_data {$inst getName}]]
foreach name $store_names orient {MY R180} y [list $north_y [expr {$south_y + $bank_height - $store_height}]] {
  place_macro -macro_name $name -location [list $core_llx $y] -orientation $orient
}

# HALOS
foreach inst [concat $banks $store_data] {
  set size [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $size $size $size $size
}

# ROWS AND TAPS
# The 20 um pin channels keep 16 um rows inside the halos, above the 14 um
# below which a row beside a macro gets no tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# PIN CHANNELS AND ECO RESERVE
# Every pin channel keeps at most 60% of its rows for cells, which leaves
# room for the hold buffers at the bank inputs. The limit stops 1 um short
# of the row ends, where the end caps are fixed. The ECO reserve is a hard
# blockage of 40 sites by 4 rows in each channel beside the address and
# enable pins, so a way keeps 320 free sites for the arbiter change. A
# counter's reserve takes its two scan flops (25 sites each), its next-state
# logic and its banks' terms, about 105 sites, with room for hold buffers.
set reserve_width  [expr {40 * $site_width}]
set reserve_height [expr {4 * $row_height}]
for {set way 0} {$way < 4} {incr way} {
  set channel_llx [expr {$array_llx + $way * $strip_width + $bank_width}]
  set channel_urx [expr {$channel_llx + $channel}]
  foreach row_y [list $north_y $south_y] side {north south} {
    create_blockage -region [list [expr {$channel_llx + $halo + 1.0}] $row_y \
                                  [expr {$channel_urx - $halo - 1.0}] [expr {$row_y + $bank_height}]] \
      -max_density $::env(PIN_CHANNEL_DENSITY)

    set reserve_llx [snap [expr {($channel_llx + $channel_urx - $reserve_width) / 2.0}] $site_width]
    if {$side eq "north"} {
      set reserve_lly [snap [expr {$row_y + $bank_height - 8.0}] $row_height]
    } else {
      set reserve_lly [snap [expr {$row_y + 8.0 - $reserve_height}] $row_height]
    }
    create_blockage -region [list $reserve_llx $reserve_lly \
                                  [expr {$reserve_llx + $reserve_width}] \
                                  [expr {$reserve_lly + $reserve_height}]]
    puts [format "eco reserve way %d %s at %.3f %.3f" $way $side $reserve_llx $reserve_lly]
  }
}

# EAST UNITS
# Units listed in EAST_REGION_UNITS are held in the east region, next to
# the L2 and register ports. Cells that synthesis moved out of their units
# stay free.
if {$::env(EAST_REGION_UNITS) ne ""} {
  set east_llx [expr {$array_urx + $halo}]
  set region [odb::dbRegion_create $block east_units]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($east_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]
  set group [odb::dbGroup_create $region east_units]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $::env(EAST_REGION_UNITS) {
      if {[string match "${unit}.*" [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "east region: $members cells of $::env(EAST_REGION_UNITS)"
}

# PINS
# Every pin has its place in the pin order table.
source [file join [file dirname [info script]] pins.tcl]

# RESULTS
write_stage floorplan
