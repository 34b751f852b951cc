# Names stay in their own namespace, since the flow sources this file at its top level.
namespace eval ::scan {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # NETLIST TRACING
  # The driver of a net, looked for through buffers and inverters: an input port or the output pin of a cell.
  proc scan_source {net} {
    while {$net ne "NULL" && $net ne ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # The clock port of a register, through buffers and clock gates.
  proc scan_clock {inst} {
    set source [scan_source [[$inst findITerm CLK] getNet]]
    while {$source ne ""} {
      if {[string match "*BTerm*" $source]} { return [$source getName] }
      set gate [$source getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
      set source [scan_source [[$gate findITerm CLK] getNet]]
    }
    return ""
  }

  # The cell input pins that a net reaches, through buffers and inverters, and whether a port reads it.
  proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || $net eq ""} continue
      if {[llength [$net getBTerms]]} { lappend loads port }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    return $loads
  }

  # REGISTERS
  array unset clock_of
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend registers $inst
      set clock_of($inst) [scan_clock $inst]
    }
  }

  # SYNCHRONIZERS
  # A first stage takes a reset port, a register-port input on the core clock or a register of the other
  # clock straight into D. Registers of the same clock whose D is that first stage are second stages. Both
  # stay plain flops, so no chain runs through or ends on a synchronizer.
  set asynchronous_ports {rst_n reg_rst_n}
  set synchronizers {}
  foreach inst $registers {
    set clock $clock_of($inst)
    set source [scan_source [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    if {[string match "*BTerm*" $source]} {
      set port [$source getName]
      set foreign [expr {$port in $asynchronous_ports || ($clock eq "clk" && [string match rp_* $port])}]
    } else {
      set driver [$source getInst]
      set foreign [expr {[info exists clock_of($driver)] && $clock_of($driver) ne $clock}]
    }
    if {!$foreign} continue
    lappend synchronizers $inst
    foreach load [scan_loads [[$inst findITerm QN] getNet]] {
      if {$load eq "port" || [[$load getMTerm] getName] ne "D"} continue
      set next [$load getInst]
      if {[info exists clock_of($next)] && $clock_of($next) eq $clock && $next ni $synchronizers} {
        lappend synchronizers $next
      }
    }
  }

  # SWAP
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst $registers {
    if {$inst in $synchronizers} continue
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size flavor
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $synchronizers] synchronizer stages kept"
  foreach inst $synchronizers { puts "  kept [$inst getName] ($clock_of($inst))" }
}
