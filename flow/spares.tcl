namespace eval ::spares {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$dbu != 1000} { error "spares: the script counts 1000 database units a micron" }

  # SPARE TABLE
  # A targeted kit goes to its point (x y in um), and the general cluster to every point of the grid.
  set targeted {}
  set table [open $::env(SPARE_TABLE)]
  gets $table
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] set place at cells
    set kit {}
    foreach item $cells {
      lassign [split $item *] master count
      if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
      lappend kit $master $count
    }
    if {$set eq "targeted"} {
      lappend targeted $place $at $kit
    } elseif {$set eq "general" && $at eq "grid"} {
      set general $kit
    } else {
      error "spares: unknown row '$set $place $at'"
    }
  }
  close $table

  # ROWS AND OCCUPANCY
  # Spares are fixed at free sites before legalization, so that only movable cells make room. Taps, end caps,
  # macros with their halos, hard blockages and spares placed earlier are occupied.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }
  set busy [dict create]
  proc occupy {xl yl xh yh} {
    variable rows
    variable busy
    set index 0
    foreach row $rows {
      lassign $row ylo yhi
      if {$yl < $yhi && $yh > $ylo} { dict lappend busy $index [list $xl $xh] }
      incr index
    }
  }
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # NEAREST FREE SITE
  proc free_site {width x y} {
    variable rows
    variable busy
    set best {}
    set index -1
    foreach row $rows {
      incr index
      lassign $row ylo yhi xlo xhi orient site
      set dy [expr {abs($ylo - $y)}]
      if {$dy > 10000 || ($best ne "" && $dy >= [lindex $best 0])} continue
      set taken [lsort -integer -index 0 [expr {[dict exists $busy $index] ? [dict get $busy $index] : {}}]]
      set start $xlo
      foreach span [concat $taken [list [list $xhi $xhi]]] {
        lassign $span left right
        set gap_end [expr {min($left, $xhi)}]
        set lo [expr {$xlo + (($start - $xlo + $site - 1) / $site) * $site}]
        set hi [expr {$xlo + (($gap_end - $width - $xlo) / $site) * $site}]
        if {$hi >= $lo} {
          set at [expr {$xlo + round(double($x - $xlo) / $site) * $site}]
          set at [expr {min(max($at, $lo), $hi)}]
          set cost [expr {abs($at - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $at $ylo $orient] }
        }
        set start [expr {max($start, $right)}]
      }
    }
    if {$best eq ""} { error "spares: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
    return $best
  }

  # CLUSTER
  # Every SPARE_TIE_LOADS inputs of a cluster share a tie cell of their own, placed among them. A spare flop
  # ties its D pin alone, and takes the clock port's net, so that the tree builder makes it a sink of an
  # ungated leaf. Its scan input and enable come from the chain. Logic spares and ties may not be touched;
  # flops stay free, since the tree builder stops on a sink that may not be touched and hold repair must
  # reach their scan inputs.
  set clock_net [[$block findBTerm clk] getNet]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set created 0
  set area 0.0
  proc place_cell {inst x y} {
    variable busy
    variable rows
    set width [[$inst getMaster] getWidth]
    lassign [free_site $width $x $y] cost index at ylo orient
    $inst setOrient $orient
    $inst setLocation $at $ylo
    $inst setPlacementStatus FIRM
    dict lappend busy $index [list $at [expr {$at + $width}]]
  }
  proc short_name {master} {
    string tolower [regsub {x[0-9p]+$} [regsub {_ASAP7_75t_.*$} $master {}] {}]
  }
  proc cluster {name kit x y} {
    variable block
    variable db
    variable tie_master
    variable clock_net
    variable created
    variable area
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set ties 0
    set kept {}
    set loads $::env(SPARE_TIE_LOADS)
    set number 0
    foreach {master_name count} $kit {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master "spare_${name}_[short_name $master_name]_$number"]
        incr number
        place_cell $inst $x $y
        if {[$master isSequential]} {
          set pins [list [$inst findITerm D]]
          [$inst findITerm CLK] connect $clock_net
        } else {
          lappend kept $inst
          set pins {}
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
          }
        }
        foreach pin $pins {
          if {$loads >= $::env(SPARE_TIE_LOADS)} {
            set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
            place_cell $tie $x $y
            set net [odb::dbNet_create $block "spare_${name}_low_$ties"]
            lappend kept $tie $net
            [$tie findITerm L] connect $net
            set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / 1e6}]
            incr created
            incr ties
            set loads 0
          }
          $pin connect $net
          incr loads
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr created
      }
    }
    foreach object $kept { $object setDoNotTouch 1 }
    puts [format "spares: %-10s at %7.2f %7.2f  %3d cells, %d ties" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            $number $ties]
  }

  # MACROS
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set bank_box [[dict get $banks 0] getBBox]
  set bank_width [expr {([$bank_box xMax] - [$bank_box xMin]) / 1000.0}]
  set bank_height [expr {([$bank_box yMax] - [$bank_box yMin]) / 1000.0}]
  set core [$block getCoreArea]
  set core_llx [expr {[$core xMin] / 1000.0}]
  set core_lly [expr {[$core yMin] / 1000.0}]
  set core_urx [expr {[$core xMax] / 1000.0}]
  set core_ury [expr {[$core yMax] / 1000.0}]

  # TARGETED SET
  # A kit whose row names a query stands at the cells that its part of revision B's edit list touches: the
  # edit list is made on the placement's own netlist, and scripts/spare_kits.py takes the median of the
  # points that the spare map will use, from the cells as global placement left them.
  set queried 0
  foreach {place at kit} $targeted {
    if {[string match edits:* $at]} { incr queried }
  }
  if {$queried} {
    set work [file join $::env(RESULTS_DIR) spare_kits]
    file mkdir $work
    write_verilog [file join $work global_place.v]
    write_def [file join $work global_place.def]
    set scripts [file join [file dirname [info script]] .. scripts]
    set lib_dir [file join $::env(PLATFORM_DIR) lib]
    if {[catch {exec python3 [file join $scripts eco_plan.py] --netlist [file join $work global_place.v] \
                  --lib-dir $lib_dir --out [file join $work edit_list.tsv] > [file join $work edit_list.log] 2>@1}]} {
      error "spares: no edit list on the placement's netlist, see [file join $work edit_list.log]"
    }
    if {[catch {exec python3 [file join $scripts spare_kits.py] --table $::env(SPARE_TABLE) \
                  --plan [file join $work edit_list.tsv] --netlist [file join $work global_place.v] \
                  --def [file join $work global_place.def] --lib-dir $lib_dir \
                  --out [file join $work anchors.tsv]} message]} {
      error "spares: no kit anchors: $message"
    }
    puts $message
    set anchors [dict create]
    set handle [open [file join $work anchors.tsv]]
    while {[gets $handle line] >= 0} {
      if {[string match #* $line] || [string match kit\t* $line]} continue
      lassign [split $line \t] name x y
      dict set anchors $name [list $x $y]
    }
    close $handle
  }
  foreach {place at kit} $targeted {
    if {[string match edits:* $at]} {
      if {![dict exists $anchors $place]} { error "spares: kit $place has no anchor" }
      set at [dict get $anchors $place]
    }
    cluster $place $kit {*}$at
  }

  # GENERAL POOL
  # West and east regions on a regular grid, the central channel at every pin channel's mouth and every
  # bank pair's middle, and three clusters along each pin channel. A grid point on a macro or its halo is
  # left out.
  set points {}
  set west_edge [expr {[[[dict get $banks 0] getBBox] xMin] / 1000.0 - $::env(MACRO_HALO)}]
  set east_edge [expr {[[[dict get $banks 13] getBBox] xMax] / 1000.0 + $::env(MACRO_HALO)}]
  set pitch [lindex $::env(SPARE_GRID_PITCH) 1]
  set columns [expr {int(($west_edge - $core_llx) / [lindex $::env(SPARE_GRID_PITCH) 0])}]
  set column_pitch [expr {($west_edge - $core_llx) / $columns}]
  for {set y [expr {$core_lly + $pitch / 2}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points west [expr {$core_llx + ($column + 0.5) * $column_pitch}] $y
    }
    lappend points east [expr {($east_edge + $core_urx) / 2}] $y
  }
  set central_y [expr {($core_lly + $core_ury) / 2}]
  for {set way 0} {$way < 4} {incr way} {
    set left [[dict get $banks [expr {$way * 4}]] getBBox]
    set right [[dict get $banks [expr {$way * 4 + 1}]] getBBox]
    lappend points central [expr {([$left xMax] + [$right xMin]) / 2000.0}] $central_y
    lappend points central [expr {([$right xMax] / 1000.0 + ($way < 3 ? [[[dict get $banks [expr {$way * 4 + 4}]] getBBox] xMin] / 1000.0 : $east_edge)) / 2}] $central_y
    foreach first {0 2} {
      set bank [[dict get $banks [expr {$way * 4 + $first}]] getBBox]
      foreach share {0.25 0.5 0.75} {
        lappend points channel [expr {([$left xMax] + [$right xMin]) / 2000.0}] \
          [expr {[$bank yMin] / 1000.0 + $share * $bank_height}]
      }
    }
  }
  set counts [dict create]
  foreach {region x y} $points {
    set on_macro 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x * 1000 > [$box xMin] - $halo && $x * 1000 < [$box xMax] + $halo &&
          $y * 1000 > [$box yMin] - $halo && $y * 1000 < [$box yMax] + $halo} { set on_macro 1 }
    }
    if {$on_macro} continue
    dict incr counts $region
    cluster "$region[format %02d [dict get $counts $region]]" $general $x $y
  }
  puts "spares: general clusters by region: $counts"
  puts [format "spares: %d cells, %.1f um2" $created $area]
}
