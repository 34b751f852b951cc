# Names stay in their own namespace, since the flow sources this file at its top level.
namespace eval ::scan {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]

  # CLOCK OF A REGISTER
  # Through buffers and clock gates back to the clock port.
  proc scan_clock_port {net} {
    while {$net ne "NULL" && $net ne ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  proc scan_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  }

  # A buffer from net source to a new net that takes over the pins given, placed at the centre of the cells.
  proc scan_buffer {block master name source pins cells} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation {*}[scan_centre $cells]
    $buffer setPlacementStatus PLACED
    return $net
  }

  # SCAN FLOPS BY CLOCK
  set by_clock [dict create clk {} reg_clk {}]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $clock]} { error "scan stitch: [$inst getName] is clocked by '$clock'" }
    dict lappend by_clock $clock $inst
  }

  # ORDER BY LOCATION
  # Registers are taken in bands 4 um high, west to east and back again, and each clock's sequence is cut into
  # chains of equal length, so every chain covers one compact strip of the core.
  proc scan_order {insts bottom} {
    set keyed {}
    foreach inst $insts {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set band [expr {($y - $bottom) / 4000}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
  }

  set chains {}
  set core_flops [scan_order [dict get $by_clock clk] [$core yMin]]
  set count [llength $core_flops]
  set start 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set length [expr {$count / 16 + ($chain < $count % 16)}]
    lappend chains $chain [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  lappend chains 16 [scan_order [dict get $by_clock reg_clk] [$core yMin]]

  # STITCH
  # SDFH has QN alone, so every stage inverts and a chain of odd length returns its input inverted.
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  foreach {chain flops} $chains {
    if {![llength $flops]} { error "scan stitch: chain $chain has no flops" }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    foreach flop $flops {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }

    # The synthesized netlist drives each scan output through a buffer of its own from a tie cell: move its
    # input to the chain's last QN, or put in a buffer where there is none.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set outer [$port getNet]
    set driver [$outer getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        && [$outer getITermCount] == 1 && [$outer getBTermCount] == 1} {
      set pin [[$driver getInst] findITerm A]
      $pin disconnect
      $pin connect $net
    } else {
      $port disconnect
      set name "scan_out_$chain"
      set outer [odb::dbNet_create $block $name]
      $port connect $outer
      set cell [odb::dbInst_create $block $buffer ${name}_buffer]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $outer
      $cell setLocation {*}[scan_centre [lrange $flops end end]]
      $cell setPlacementStatus PLACED
    }
  }

  # Tie cells that drove only scan outputs now drive nothing.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  # SCAN ENABLE TREE
  # Each chain gets a buffer at its centre driving a buffer for every 24 flops in chain order, so the enable
  # reaches every flop in two levels that repair can size from there.
  set enable [[$block findBTerm scan_en] getNet]
  set trunk [$db findMaster BUFx4_ASAP7_75t_R]
  foreach {chain flops} $chains {
    set stem [scan_buffer $block $trunk "scan_en_chain$chain" $enable {} $flops]
    for {set first 0} {$first < [llength $flops]} {incr first 24} {
      set group [lrange $flops $first [expr {$first + 23}]]
      set pins [lmap flop $group { $flop findITerm SE }]
      scan_buffer $block $buffer "scan_en_chain${chain}_[expr {$first / 24}]" $stem $pins $group
    }
  }

  # CHAIN RECORD
  # One line a flop in shift order, for the scan shift simulation.
  if {[info exists ::env(SCAN_CHAINS)]} {
    set record [open $::env(SCAN_CHAINS) w]
    puts $record "chain\tposition\tclock\tinstance"
    foreach {chain flops} $chains {
      set clock [expr {$chain == 16 ? "reg_clk" : "clk"}]
      set position 0
      foreach flop $flops {
        puts $record "$chain\t$position\t$clock\t[string map {\\ {}} [$flop getName]]"
        incr position
      }
    }
    close $record
  }
  set lengths [lmap {chain flops} $chains { llength $flops }]
  puts "scan stitch: [llength $lengths] chains of lengths $lengths"
}
