# Names stay in their own namespace, since the ECO stage sources this file at its top level.
namespace eval ::eco {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable width 32768
  variable mask [expr {(1 << $width) - 1}]
  variable batches 3
  variable created_cells {}
  variable created_flops {}
  variable removed_cells {}
  variable rewired_pins 0
  variable touched {}
  variable leaf_array ::eco::leaf_values
  variable dry 0
  variable rejected {}
  interp recursionlimit {} 20000

  # CELL MODELS
  # Each library output becomes a Tcl expression over its input pins. A cell with an output that the
  # inputs alone do not decide (flops, clock gates, macros) is a leaf of the simulation.
  proc cell_model {master} {
    variable model
    variable mask
    if {[info exists model($master)]} { return $model($master) }
    set inputs {}
    set outputs {}
    set kind logic
    set pins {}
    foreach pin [get_lib_pins -quiet */$master/*] {
      set name [get_name $pin]
      if {[dict exists $pins $name]} continue
      dict set pins $name [list [get_property $pin direction] [get_property $pin function]]
    }
    if {![dict size $pins]} {
      set kind leaf
      foreach mterm [[$::eco::db findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
          INPUT  { lappend inputs [$mterm getName] }
          OUTPUT { lappend outputs [$mterm getName] {} }
        }
      }
      return [set model($master) [list $kind $inputs $outputs]]
    }
    dict for {name entry} $pins {
      if {[lindex $entry 0] eq "input"} { lappend inputs $name }
    }
    dict for {name entry} $pins {
      lassign $entry direction function
      if {$direction ne "output"} continue
      set expression [function_expression $function $inputs]
      if {$expression eq ""} { set kind leaf }
      lappend outputs $name $expression
    }
    return [set model($master) [list $kind $inputs $outputs]]
  }

  # Liberty's !, *, + and ^ become ~, &, | and ^, with the same precedence.
  proc function_expression {function inputs} {
    if {$function eq ""} { return "" }
    set result ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]|\s+} $function] {
      switch -regexp -- $token {
        {^\s+$} { }
        {^!$}   { append result "~" }
        {^\*$}  { append result "&" }
        {^&$}   { append result "&" }
        {^\+$}  { append result "|" }
        {^\|$}  { append result "|" }
        {^\^$}  { append result "^" }
        {^[()]$} { append result $token }
        {^0$}   { append result "0" }
        {^1$}   { append result "\$::eco::mask" }
        default {
          if {$token ni $inputs} { return "" }
          append result "\$v($token)"
        }
      }
    }
    return "(($result) & \$::eco::mask)"
  }

  proc plain {name} { string map {\\ {}} $name }

  # NETLIST OF THE DATABASE
  # gates: net -> {master output inst {pin net ...}}; leaves: net -> key; endpoints: key -> net.
  proc read_database {} {
    variable block
    variable db_gate
    variable db_leaf
    variable db_end
    variable db_loads
    array unset db_gate
    array unset db_leaf
    array unset db_end
    array unset db_loads
    array unset ::eco::db_name
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      set name [plain [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        set db_leaf([$net getName]) port:$name
      } else {
        set db_end(port:$name) [$net getName]
        lappend db_loads([$net getName]) port:$name
      }
    }
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
      lassign [cell_model $master] kind inputs outputs
      set original [$inst getName]
      set name [plain $original]
      set ::eco::db_name($name) $original
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set connections [[$iterm getMTerm] getName] [$net getName]
      }
      set pins {}
      foreach pin $inputs {
        if {![dict exists $connections $pin]} continue
        set net [dict get $connections $pin]
        lappend pins $pin $net
        lappend db_loads($net) [list $original $pin]
        if {$kind eq "leaf" && [data_pin $master $pin]} {
          set db_end(pin:$name/$pin) $net
        }
      }
      foreach {pin expression} $outputs {
        if {![dict exists $connections $pin]} continue
        set net [dict get $connections $pin]
        if {$kind eq "leaf"} {
          set db_leaf($net) [leaf_key $master $name $pin]
        } else {
          set db_gate($net) [list $master $pin $name $pins]
        }
      }
    }
  }

  # Registers and clock gates are compared at their data and enable pins, macros at every input but
  # the clock. Scan pins are left out: the ECO netlist has no chains.
  proc data_pin {master pin} {
    if {[regexp {^(clk|CLK|SE|SI)$} $pin] && ![string match ICG* $master]} { return 0 }
    if {[string match ICG* $master] && $pin eq "CLK"} { return 0 }
    return 1
  }

  # Register outputs are named by register, so that flops of either netlist share their values.
  proc leaf_key {master name pin} {
    if {[regexp {^(DFF|SDF)} $master]} { return reg:$name }
    return out:$name/$pin
  }

  # NETLIST OF THE RESYNTHESIZED RTL
  proc read_netlist {path} {
    variable new_gate
    variable new_leaf
    variable new_end
    variable new_master
    variable new_pins
    array unset new_gate
    array unset new_leaf
    array unset new_end
    array unset new_master
    array unset new_pins
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach statement [split $text ";"] {
      set statement [string trim $statement]
      if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - high low port]} {
        set bits [expr {$high eq "" ? [list $port] : [lmap bit [bit_range $low $high] {string cat $port \[ $bit \]}]}]
        foreach bit $bits {
          if {$direction eq "input"} {
            set new_leaf($bit) port:$bit
          } else {
            set new_end(port:$bit) $bit
          }
        }
        continue
      }
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
      if {$master in {module wire assign}} continue
      set name [plain [string trim $name]]
      set connections {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+\s|[^\s\)]*)\s*\)} $body] {
        set net [string trim $net]
        if {[string match "\{*" $net]} {
          set parts [lmap part [split [string range $net 1 end-1] ","] {plain [string trim $part]}]
          set count [llength $parts]
          for {set index 0} {$index < $count} {incr index} {
            dict set connections "$pin\[[expr {$count - 1 - $index}]\]" [lindex $parts $index]
          }
        } elseif {$net ne ""} {
          dict set connections $pin [plain $net]
        }
      }
      set new_master($name) $master
      set new_pins($name) $connections
      lassign [cell_model $master] kind inputs outputs
      set pins {}
      foreach pin $inputs {
        if {![dict exists $connections $pin]} continue
        lappend pins $pin [dict get $connections $pin]
        if {$kind eq "leaf" && [data_pin $master $pin]} {
          set new_end(pin:$name/$pin) [dict get $connections $pin]
        }
      }
      foreach {pin expression} $outputs {
        if {![dict exists $connections $pin]} continue
        set net [dict get $connections $pin]
        if {$kind eq "leaf"} {
          set new_leaf($net) [leaf_key $master $name $pin]
        } else {
          set new_gate($net) [list $master $pin $name $pins]
        }
      }
    }
  }

  proc bit_range {low high} {
    set bits {}
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} { lappend bits $bit }
    return $bits
  }

  # PATTERNS
  # Half of the patterns are random. In the other half, every bit of index k of any register or port
  # takes one value per pattern, so that fields compared with each other or with a constant meet
  # often enough to tell close functions apart. Runs repeat, since the words come from a seeded pool.
  proc random_word {} {
    variable width
    set value 0
    for {set bit 0} {$bit < $width} {incr bit 30} {
      set value [expr {($value << 30) | int(rand() * 1073741824)}]
    }
    return [expr {$value & $::eco::mask}]
  }

  proc random_pool {seed} {
    variable width
    variable pool
    variable shared
    variable polarity
    variable random_half
    expr {srand($seed)}
    set pool {}
    for {set word 0} {$word < 64} {incr word} { lappend pool [random_word] }
    set segment [expr {(1 << 512) - 1}]
    set random_half 0
    for {set start 0} {$start < $width} {incr start 1024} {
      set random_half [expr {$random_half | ($segment << $start)}]
    }
    set shared {}
    foreach choice {0 1 2} { lappend shared [expr {[random_word] & ~$random_half & $::eco::mask}] }
    array unset ::eco::group_masks
    array unset polarity
    for {set index 0} {$index < 512} {incr index} {
      set polarity($index) [expr {[random_word] & ~$random_half & $::eco::mask}]
      set word $polarity($index)
      set value 0
      for {set start 512} {$start < $width} {incr start 1024} {
        if {($word >> $start) & 1} { set value [expr {$value | ($segment << $start)}] }
      }
      set polarity($index) $value
    }
  }

  proc leaf_value {key} {
    upvar #0 $::eco::leaf_array leaf_values
    variable pool
    variable width
    variable mask
    variable shared
    variable polarity
    variable random_half
    if {[info exists leaf_values($key)]} { return $leaf_values($key) }
    set value 0
    foreach draw {0 1 2} {
      set word [lindex $pool [expr {int(rand() * 64)}]]
      set shift [expr {int(rand() * $width)}]
      set value [expr {$value ^ ((($word << $shift) | ($word >> ($width - $shift))) & $mask)}]
    }
    if {[regexp {^((reg|port):.*)\[(\d+)\]([^\[]*)$} $key -> head - index tail] && $index < 512} {
      set group $head$tail
      if {![info exists ::eco::group_masks($group)]} {
        set masks {0 0 0}
        set segment [expr {(1 << 512) - 1}]
        for {set start 512} {$start < $width} {incr start 1024} {
          set choice [expr {int(rand() * 3)}]
          lset masks $choice [expr {[lindex $masks $choice] | ($segment << $start)}]
        }
        set ::eco::group_masks($group) $masks
      }
      set value [expr {$value & $random_half}]
      foreach word $shared part $::eco::group_masks($group) {
        set value [expr {$value | (($word ^ $polarity($index)) & $part)}]
      }
    }
    return [set leaf_values($key) $value]
  }

  # SIMULATION
  # Values of every net reached from the given nets, in a named array, each gate once.
  proc simulate {side values_name nets} {
    upvar #0 ::eco::${side}_gate gate ::eco::${side}_leaf leaf $values_name value
    foreach start $nets {
      if {[info exists value($start)]} continue
      set stack [list $start]
      while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists value($net)]} {
          set stack [lrange $stack 0 end-1]
          continue
        }
        if {[info exists leaf($net)]} {
          set value($net) [leaf_value $leaf($net)]
          set stack [lrange $stack 0 end-1]
          continue
        }
        if {![info exists gate($net)]} {
          # An undriven net reads 0.
          set value($net) 0
          set stack [lrange $stack 0 end-1]
          continue
        }
        lassign $gate($net) master pin - pins
        set pending 0
        foreach {input source} $pins {
          if {![info exists value($source)]} {
            lappend stack $source
            incr pending
          }
        }
        if {$pending} continue
        array unset v
        foreach {input source} $pins { set v($input) $value($source) }
        foreach {output expression} [lindex [cell_model $master] 2] {
          if {$output eq $pin} { set value($net) [expr $expression] }
        }
        set stack [lrange $stack 0 end-1]
      }
    }
  }

  # SIGNATURE INDEX
  # Database nets by value, without buffer outputs, so that a net found is the root of its buffer tree.
  proc index_database {} {
    variable db_gate
    variable db_leaf
    variable bval
    variable by_value
    array unset by_value
    foreach net [concat [array names db_leaf] [array names db_gate]] {
      if {[info exists db_gate($net)] && [regexp {^(BUF|HB)} [lindex $db_gate($net) 0]]} continue
      lappend by_value([value_key $bval($net)]) $net
    }
  }

  proc value_key {value} { expr {$value & 0xffffffffffffffffffffffff} }

  # A net found on the first patterns must also agree on the second, independent set.
  proc find_net {value {check ""}} {
    variable by_value
    variable bval
    variable bval2
    set key [value_key $value]
    if {![info exists by_value($key)]} { return "" }
    foreach net $by_value($key) {
      if {$bval($net) != $value} continue
      if {$check ne "" && (![info exists bval2($net)] || $bval2($net) != $check)} continue
      return $net
    }
    return ""
  }

  # STRUCTURE
  # The base layout comes from a synthesized netlist whose net names it keeps. A net of the new
  # netlist that is built exactly as a net of that one, gate by gate from the same registers and
  # ports, is the same function: its database net is found by name, with no pattern involved.
  proc read_base_netlist {path} {
    foreach name {new_gate new_leaf new_end new_master new_pins} {
      array set saved_$name [array get ::eco::$name]
    }
    read_netlist $path
    foreach name {gate leaf} {
      array unset ::eco::base_$name
      array set ::eco::base_$name [array get ::eco::new_$name]
    }
    foreach name {new_gate new_leaf new_end new_master new_pins} {
      array unset ::eco::$name
      array set ::eco::$name [array get saved_$name]
    }
  }

  proc family {master} {
    regsub {(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_[A-Z]+$} $master {} family
    return $family
  }

  # Input pins that the function treats alike, in classes.
  proc pin_classes {master} {
    variable classes
    if {[info exists classes($master)]} { return $classes($master) }
    lassign [cell_model $master] kind inputs outputs
    set result {}
    foreach pin $inputs {
      set placed 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        set other [lindex $result $index 0]
        if {[swappable $master $pin $other]} {
          lset result $index [concat [lindex $result $index] [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend result [list $pin] }
    }
    return [set classes($master) $result]
  }

  proc swappable {master first second} {
    lassign [cell_model $master] kind inputs outputs
    foreach trial {1 2 3} {
      array unset v
      foreach pin $inputs { set v($pin) [expr {int(rand() * 4294967296) * 4294967296 + int(rand() * 4294967296)}] }
      set plain {}
      foreach {output expression} $outputs { lappend plain [expr $expression] }
      set keep $v($first)
      set v($first) $v($second)
      set v($second) $keep
      set swapped {}
      foreach {output expression} $outputs { lappend swapped [expr $expression] }
      if {$plain ne $swapped} { return 0 }
    }
    return 1
  }

  proc structure_id {key} {
    variable structure_ids
    if {![info exists structure_ids($key)]} { set structure_ids($key) [array size structure_ids] }
    return $structure_ids($key)
  }

  # Structural number of every net reached from the given nets, on one side (base or new).
  proc number {side nets} {
    upvar #0 ::eco::${side}_gate gate ::eco::${side}_leaf leaf ::eco::${side}_number id
    foreach start $nets {
      set stack [list $start]
      while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists id($net)]} {
          set stack [lrange $stack 0 end-1]
          continue
        }
        if {[info exists leaf($net)] || ![info exists gate($net)]} {
          set id($net) [structure_id [expr {[info exists leaf($net)] ? "leaf $leaf($net)" : "open"}]]
          set stack [lrange $stack 0 end-1]
          continue
        }
        lassign $gate($net) master pin - pins
        set pending 0
        foreach {input source} $pins {
          if {![info exists id($source)]} {
            lappend stack $source
            incr pending
          }
        }
        if {$pending} continue
        set key [list [family $master] $pin]
        foreach class [pin_classes $master] {
          set members {}
          foreach input $class {
            if {[dict exists $pins $input]} { lappend members $id([dict get $pins $input]) }
          }
          lappend key [lsort -integer $members]
        }
        set id($net) [structure_id $key]
        set stack [lrange $stack 0 end-1]
      }
    }
  }

  proc index_base {} {
    variable base_number
    variable base_by_number
    variable db_by_plain
    array unset base_by_number
    foreach net [array names base_number] {
      if {![info exists base_by_number($base_number($net))]} { set base_by_number($base_number($net)) $net }
    }
    array unset db_by_plain
    foreach net [concat [array names ::eco::db_gate] [array names ::eco::db_leaf]] {
      set db_by_plain([plain $net]) $net
    }
  }

  # The database net built as the given net of the new netlist is, or nothing.
  proc structural_match {net} {
    variable new_number
    variable base_by_number
    variable db_by_plain
    variable nval
    variable bval
    number new [list $net]
    if {![info exists base_by_number($new_number($net))]} { return "" }
    set name [plain $base_by_number($new_number($net))]
    if {![info exists db_by_plain($name)]} { return "" }
    set found $db_by_plain($name)
    if {$bval($found) != $nval($net) || $::eco::bval2($found) != $::eco::nval2($net)} { return "" }
    return $found
  }

  # CONFIRMATION
  # A pair found on the first patterns is simulated again on further batches of fresh patterns, with
  # the new registers held as given. Close functions that differ once in some ten thousand patterns
  # are caught here.
  proc confirm_pairs {pairs {held {}}} {
    variable batches
    set saved [list $::eco::pool $::eco::shared [array get ::eco::polarity]]
    set ::eco::leaf_array ::eco::batch_leaves
    set kept $pairs
    for {set batch 0} {$batch < $batches} {incr batch} {
      array unset ::eco::batch_leaves
      array unset ::eco::batch_new
      array unset ::eco::batch_db
      random_pool [expr {2000 + $batch}]
      foreach {key value} $held { set ::eco::batch_leaves($key) [expr {$value ? $::eco::mask : 0}] }
      simulate new ::eco::batch_new [dict keys $kept]
      simulate db ::eco::batch_db [dict values $kept]
      set next {}
      dict for {net old} $kept {
        if {$::eco::batch_new($net) == $::eco::batch_db($old)} { dict set next $net $old }
      }
      set kept $next
    }
    array unset ::eco::batch_new
    array unset ::eco::batch_db
    set ::eco::leaf_array ::eco::leaf_values
    lassign $saved ::eco::pool ::eco::shared polarity
    array unset ::eco::polarity
    array set ::eco::polarity $polarity
    return $kept
  }

  # CHANGED LOGIC
  # Every behaviour that the change brings depends on the new registers. The nets that do are the
  # ones to build or to take over from the database; every other net is looked up there first.
  proc fanout_of {nets} {
    variable new_gate
    variable new_loads
    if {![array exists new_loads]} {
      foreach net [array names new_gate] {
        foreach {pin source} [lindex $new_gate($net) 3] { lappend new_loads($source) $net }
      }
    }
    set reached {}
    set stack $nets
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {[dict exists $reached $net]} continue
      dict set reached $net 1
      if {[info exists new_loads($net)]} { lappend stack {*}$new_loads($net) }
    }
    return [dict keys $reached]
  }

  proc mismatches {keys} {
    variable new_end
    variable db_end
    variable nval
    variable bval
    set count 0
    foreach key $keys {
      if {$nval($new_end($key)) != $bval($db_end($key))} { incr count }
    }
    return $count
  }

  # Values of the changed nets with the new registers held at the given values.
  proc resimulate {nets registers} {
    variable nval
    variable leaf_values
    variable mask
    foreach {key value} $registers { set leaf_values($key) [expr {$value ? $mask : 0}] }
    foreach net $nets { unset -nocomplain nval($net) }
    simulate new ::eco::nval $nets
  }

  proc make_cell {master} {
    variable block
    variable db
    variable created_cells
    set name "eco_cell_[llength $created_cells]"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend created_cells $name
    return $inst
  }

  proc make_net {} {
    variable block
    variable net_count
    incr net_count
    odb::dbNet_create $block "eco_net_$net_count"
    return "eco_net_$net_count"
  }

  # Nets whose pins change lose their wires before routing.
  proc connect {inst pin net} {
    variable block
    variable touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    $iterm connect [$block findNet $net]
    dict set touched $net 1
  }

  proc load_term {load} {
    variable block
    if {[string match port:* $load]} { return [$block findBTerm [string range $load 5 end]] }
    lassign $load name pin
    return [[$block findInst $name] findITerm $pin]
  }

  proc escape {name} { string map {[ \\[ ] \\]} $name }

  # ROOT OF A BUFFER TREE
  proc root {net} {
    variable db_gate
    while {[info exists db_gate($net)] && [regexp {^(BUF|HB)} [lindex $db_gate($net) 0]]} {
      set net [lindex $db_gate($net) 3 1]
    }
    return $net
  }

  # A value that is almost constant on the patterns proves little, so such a net is built, not looked up.
  proc weak {value} {
    variable width
    set ones [string length [string map {0 {}} [format %llb $value]]]
    expr {$ones < 8 || $ones > $width - 8}
  }

  proc net_level {net level_name} {
    upvar $level_name level
    variable new_gate
    variable changed
    if {[info exists level($net)]} { return $level($net) }
    set depth 0
    foreach {pin source} [lindex $new_gate($net) 3] {
      if {[dict exists $changed $source] && [info exists new_gate($source)]} {
        set depth [expr {max($depth, [net_level $source level])}]
      }
    }
    return [set level($net) [expr {$depth + 1}]]
  }

  # Nets read by each database gate lead to the gate's outputs.
  proc build_fanout {} {
    variable db_gate
    variable db_fanout
    array unset db_fanout
    foreach net [array names db_gate] {
      foreach {pin source} [lindex $db_gate($net) 3] { lappend db_fanout($source) $net }
    }
  }

  proc db_closure {nets} {
    variable db_fanout
    set reached {}
    set stack $nets
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {[dict exists $reached $net]} continue
      dict set reached $net 1
      if {[info exists db_fanout($net)]} { lappend stack {*}$db_fanout($net) }
    }
    return $reached
  }

  # Values again above the given nets, after they became free inputs.
  proc resimulate_from {side nets} {
    if {$side eq "new"} {
      set reached [fanout_of $nets]
      upvar #0 ::eco::nval value
    } else {
      set reached [dict keys [db_closure $nets]]
      upvar #0 ::eco::bval value
    }
    foreach net $reached { unset -nocomplain value($net) }
    simulate $side ::eco::[expr {$side eq "new" ? "nval" : "bval"}] $reached
  }

  # The database net that carries the new value of a net of the new netlist. A cut and a changed net
  # without a pair are built from the new netlist, a changed net above the cuts is its pair, and an
  # unchanged net is found by value, away from the logic that the cuts change.
  proc make {net {force 0}} {
    variable made
    variable nval
    variable nval2
    variable new_gate
    variable new_leaf
    variable changed
    variable corr
    variable cuts
    variable flop_nets
    variable closure
    if {!$force && [info exists made($net)]} { return $made($net) }
    if {[info exists new_leaf($net)] && [info exists flop_nets($new_leaf($net))]} {
      return [set made($net) $flop_nets($new_leaf($net))]
    }
    if {!$force} {
      if {[dict exists $changed $net]} {
        if {![dict exists $cuts $net] && ![dict exists $::eco::forced $net] && [info exists corr($net)]} {
          return [set made($net) $corr($net)]
        }
      } else {
        set found [structural_match $net]
        if {$found ne "" && ![dict exists $closure $found]} {
          incr ::eco::structural_matches
          return [set made($net) $found]
        }
      }
      if {![dict exists $changed $net] && ![weak $nval($net)] && ![dict exists $::eco::rejected $net]} {
        set found [find_net $nval($net) $nval2($net)]
        if {$found ne "" && ![dict exists $closure $found]} {
          incr ::eco::value_matches
          dict set ::eco::value_pairs $net $found
          return [set made($net) $found]
        }
      }
    }
    if {![info exists new_gate($net)]} { error "eco: no gate and no equal in the database for $net" }
    lassign $new_gate($net) master pin - pins
    if {$::eco::dry} {
      set made($net) dry:$net
      foreach {input source} $pins { make $source }
      return $made($net)
    }
    set inst [make_cell $master]
    set output [make_net]
    set made($net) $output
    connect $inst $pin $output
    foreach {input source} $pins { connect $inst $input [make $source] }
    return $output
  }

  # PATCH
  proc patch {netlist base_netlist} {
    variable new_leaf
    variable new_end
    variable new_gate
    variable new_master
    variable db_leaf
    variable db_end
    variable db_loads
    variable nval
    variable bval
    variable leaf_values
    variable changed
    variable corr
    variable cuts
    variable flop_nets
    variable created_flops
    variable block
    variable db
    variable rewired_pins

    set start [clock seconds]
    set ::eco::initially_idle {}
    foreach name [idle_cells] { dict set ::eco::initially_idle $name 1 }
    read_database
    read_base_netlist $base_netlist
    read_netlist $netlist
    set ::eco::structural_matches 0
    set ::eco::value_matches 0
    random_pool 3
    simulate db ::eco::bval2 [concat [array names db_leaf] [array names ::eco::db_gate]]
    simulate new ::eco::nval2 [concat [array names new_leaf] [array names new_gate]]
    array unset leaf_values
    random_pool 1
    simulate db ::eco::bval [concat [array names db_leaf] [array names ::eco::db_gate]]
    simulate new ::eco::nval [concat [array names new_leaf] [array names new_gate]]
    index_database
    number base [array names ::eco::base_gate]
    index_base
    puts "eco: simulated [array size bval] database nets and [array size nval] new nets in [expr {[clock seconds] - $start}] s"

    # New registers
    set old_registers {}
    foreach net [array names db_leaf] { dict set old_registers $db_leaf($net) 1 }
    set new_registers {}
    set register_nets {}
    foreach net [array names new_leaf] {
      set key $new_leaf($net)
      if {[string match reg:* $key] && ![dict exists $old_registers $key]} {
        lappend new_registers $key
        lappend register_nets $net
      }
    }
    set new_registers [lsort $new_registers]
    puts "eco: [llength $new_registers] new registers"
    set changed {}
    foreach net [fanout_of $register_nets] { dict set changed $net 1 }
    set fanout [lmap net [dict keys $changed] { expr {[info exists new_gate($net)] ? $net : [continue]} }]

    # Endpoints of both netlists
    set common {}
    set affected {}
    foreach key [array names new_end] {
      if {[string match port:scan_out* $key] || ![info exists db_end($key)]} continue
      lappend common $key
      if {[dict exists $changed $new_end($key)]} { lappend affected $key }
    }
    set differing [mismatches $common]
    puts "eco: [llength $common] endpoints in both, [llength $affected] behind the new registers, $differing differ"

    # Neutral state
    # The new registers are set, one bit at a time, to the values under which the new netlist
    # behaves as the old one. Each changed net is then paired with the database net that it equals there.
    set random {}
    foreach key $new_registers { lappend random $key $leaf_values($key) }
    set neutral {}
    foreach key $new_registers { lappend neutral $key 0 }
    resimulate [dict keys $changed] $neutral
    set best [mismatches $affected]
    set improved 1
    while {$improved && $best > 0} {
      set improved 0
      foreach key $new_registers {
        set trial [dict replace $neutral $key [expr {![dict get $neutral $key]}]]
        resimulate [dict keys $changed] $trial
        set count [mismatches $affected]
        if {$count < $best} {
          set best $count
          set neutral $trial
          set improved 1
        }
      }
    }
    resimulate [dict keys $changed] $neutral
    puts "eco: neutral state [dict values $neutral] leaves $best of [llength $affected] endpoints different"
    array unset corr
    set pairs {}
    foreach net $fanout {
      if {$nval($net) == 0 || $nval($net) == $::eco::mask} continue
      set found [find_net $nval($net)]
      if {$found ne ""} { dict set pairs $net $found }
    }
    set confirmed [confirm_pairs $pairs $neutral]
    array set corr $confirmed
    puts "eco: [dict size $confirmed] of [dict size $pairs] changed nets paired with a database net"
    foreach {key value} $random { set leaf_values($key) $value }
    foreach net [dict keys $changed] { unset -nocomplain nval($net) }
    simulate new ::eco::nval [dict keys $changed]

    # FREE CUTS
    # Changed nets are taken from the new registers upward. Each one whose pair in the database does
    # not already follow from the cuts below it becomes a cut: in both netlists it turns into a free
    # input with its own random value, so that the logic above is compared without the rare
    # coincidences that the arbitration needs to show a difference.
    variable cut_list {}
    array unset level
    foreach net $register_nets { set level($net) 0 }
    foreach net $fanout { net_level $net level }
    set by_level {}
    foreach net $fanout { dict lappend by_level $level($net) $net }
    build_fanout
    array set original_bval [array get bval]
    array set original_nval [array get nval]
    set taken {}
    set reach {}
    set implied {}
    set ::eco::forced {}
    foreach depth [lsort -integer [dict keys $by_level]] {
      set added {}
      foreach net [dict get $by_level $depth] {
        if {![info exists corr($net)] || ![info exists ::eco::db_gate($corr($net))]} continue
        # A pair that no cut reaches keeps the old function, so it can't stand for a changed net,
        # however close the values on the patterns.
        if {[dict exists $reach $corr($net)] && $nval($net) == $bval($corr($net))} {
          dict set implied $net $corr($net)
          continue
        }
        if {[dict exists $taken $corr($net)]} {
          dict set ::eco::forced $net 1
          continue
        }
        lappend added $net
        dict set taken $corr($net) $net
      }
      if {![llength $added]} continue
      foreach net $added {
        set new_leaf($net) cut:$net
        set db_leaf($corr($net)) cut:$net
        lappend cut_list $net
      }
      resimulate_from new [lmap net $added { set net }]
      resimulate_from db [lmap net $added { set corr($net) }]
      set reach [dict merge $reach [db_closure [lmap net $added { set corr($net) }]]]
    }
    set wrong {}
    foreach key [lsort [array names new_end]] {
      if {[string match port:scan_out* $key] || ![info exists db_end($key)]} continue
      if {$nval($new_end($key)) != $bval($db_end($key))
          || ([dict exists $changed $new_end($key)] && ![dict exists $reach [root $db_end($key)]])} {
        lappend wrong $key
      }
    }
    set units {}
    foreach net $cut_list {
      set unit top
      regexp {^([^.\[]+)} [plain $corr($net)] -> unit
      if {[string match {_*} $unit] || [string match net* $unit]} { set unit top }
      dict incr units $unit
    }
    puts "eco: cuts by unit: $units"
    set confirmed [confirm_pairs $implied]
    dict for {net old} $implied {
      if {![dict exists $confirmed $net]} { dict set ::eco::forced $net 1 }
    }
    puts "eco: [llength $cut_list] cuts, [dict size $::eco::forced] nets to build above them,\
          [llength $wrong] endpoints still differ"
    set closure [db_closure [lmap net $cut_list { set corr($net) }]]
    foreach net $cut_list {
      unset new_leaf($net)
      unset db_leaf($corr($net))
    }
    array unset bval
    array unset nval
    array set bval [array get original_bval]
    array set nval [array get original_nval]
    array unset original_bval
    array unset original_nval
    set cuts {}
    foreach net $cut_list { dict set cuts $net 1 }
    set ::eco::closure $closure

    # Nets found by value alone are simulated again, in bulk, on fresh batches before any cell is
    # made, and the ones that fail are built instead. A dry pass collects them.
    set ::eco::rejected {}
    set ::eco::dry 1
    set ::eco::value_pairs {}
    array unset ::eco::made
    array unset flop_nets
    foreach key $new_registers { set flop_nets($key) dry:$key }
    foreach net $cut_list { make $net }
    foreach key $wrong { make $new_end($key) 1 }
    foreach key $new_registers {
      set name [string range $key 4 end]
      foreach {pin source} $::eco::new_pins($name) { if {$pin eq "D"} { make $source } }
    }
    set confirmed [confirm_pairs $::eco::value_pairs]
    dict for {net old} $::eco::value_pairs {
      if {![dict exists $confirmed $net]} { dict set ::eco::rejected $net 1 }
    }
    puts "eco: [dict size $::eco::value_pairs] nets found by value, [dict size $::eco::rejected] of them rejected"
    set ::eco::dry 0
    set ::eco::value_matches 0
    set ::eco::structural_matches 0

    # New flops
    array unset flop_nets
    foreach key $new_registers net $register_nets {
      set name [string range $key 4 end]
      regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $new_master($name) -> edge size flavor
      set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor] [escape $name]]
      set output [make_net]
      connect $inst QN $output
      set flop_nets($key) $output
      lappend created_flops [escape $name]
    }

    # Loads of each cut's pair move to the new logic. They are taken before any new gate reads the pair.
    set moves {}
    foreach net $cut_list {
      set old $corr($net)
      lappend moves $net [expr {[info exists db_loads($old)] ? $db_loads($old) : {}}]
    }
    array unset ::eco::made
    foreach {net loads} $moves {
      set target [make $net]
      foreach load $loads {
        set term [load_term $load]
        dict set ::eco::touched [[$term getNet] getName] 1
        $term disconnect
        $term connect [$block findNet $target]
        incr rewired_pins
      }
      dict set ::eco::touched $target 1
    }

    # Endpoints that the cuts leave different take logic built up to them.
    foreach key $wrong {
      set target [make $new_end($key) 1]
      set term [load_term [end_load $key]]
      if {[$term getNet] ne "NULL"} {
        dict set ::eco::touched [[$term getNet] getName] 1
        $term disconnect
      }
      $term connect [$block findNet $target]
      dict set ::eco::touched $target 1
      incr rewired_pins
    }
    foreach key $new_registers {
      set name [string range $key 4 end]
      set inst [$block findInst [escape $name]]
      foreach {pin source} $::eco::new_pins($name) {
        if {$pin eq "D"} { connect $inst $pin [make $source] }
      }
    }
    reread
    set wrong [endpoints_wrong]
    if {[llength $wrong]} {
      error "eco: [llength $wrong] endpoints differ after the patch, such as [lrange $wrong 0 4]"
    }
    sweep
    verify
    puts "eco: logic patch in [expr {[clock seconds] - $start}] s"
  }

  proc end_load {key} {
    if {[string match port:* $key]} { return $key }
    regexp {^pin:(.*)/([^/]+)$} $key -> name pin
    if {[info exists ::eco::db_name($name)]} { return [list $::eco::db_name($name) $pin] }
    return [list [escape $name] $pin]
  }

  proc reread {} {
    variable bval
    read_database
    array unset bval
    simulate db ::eco::bval [concat [array names ::eco::db_leaf] [array names ::eco::db_gate]]
    index_database
  }

  proc endpoints_wrong {} {
    variable new_end
    variable db_end
    variable nval
    variable bval
    set wrong {}
    foreach key [array names new_end] {
      if {[string match port:scan_out* $key]} continue
      if {![info exists db_end($key)]} {
        error "eco: endpoint $key of the new netlist is not in the database"
      }
      if {$nval($new_end($key)) != $bval($db_end($key))} { lappend wrong $key }
    }
    return $wrong
  }

  # DEAD LOGIC
  # Gates whose outputs no longer reach a pin or a port are removed, round by round. Cells that were
  # already idle in the base layout stay.
  proc idle {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|SDF|DFF|ICG)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} { return 0 }
    }
    return [expr {$outputs > 0}]
  }

  proc idle_cells {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[idle $inst]} { lappend found [$inst getName] }
    }
    return $found
  }

  proc sweep {} {
    variable block
    variable removed_cells
    variable created_cells
    variable initially_idle
    set pending [idle_cells]
    while {[llength $pending]} {
      set pending [lassign $pending name]
      if {[dict exists $initially_idle $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![idle $inst]} continue
      set drivers {}
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend nets $net
        } else {
          dict set ::eco::touched [$net getName] 1
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && $driver ne ""} { lappend drivers [[$driver getInst] getName] }
        }
      }
      if {[lsearch -exact $created_cells $name] >= 0} {
        set created_cells [lsearch -all -inline -not -exact $created_cells $name]
      } else {
        lappend removed_cells $name
      }
      odb::dbInst_destroy $inst
      foreach net $nets { odb::dbNet_destroy $net }
      lappend pending {*}$drivers
    }
    puts "eco: [llength $removed_cells] dead cells removed"
  }

  # CHECK
  # Both netlists again on fresh patterns: every endpoint must agree.
  proc verify {} {
    variable leaf_values
    variable nval
    variable bval
    array unset leaf_values
    array unset nval
    random_pool 2
    reread
    simulate new ::eco::nval [concat [array names ::eco::new_leaf] [array names ::eco::new_gate]]
    set wrong [endpoints_wrong]
    if {[llength $wrong]} {
      error "eco: [llength $wrong] endpoints differ from the new netlist, such as [lrange $wrong 0 4]"
    }
    puts "eco: every endpoint of the new netlist agrees on fresh patterns"
  }
}
