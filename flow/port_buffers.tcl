# PORT BUFFERS
# Every port has a buffer of its own, so that its load and drive are the buffer's and not those of the logic
# behind it. Repair may take an input port's buffer out: at 1 GHz the placement's setup repair removed that of
# ld1_req_valid (run G1), and the global route's repair that of ld0_req_addr[26] (run R11), whose port then
# met an XOR gate and a hold delay cell. With KEEP_PORT_BUFFERS, every stage that repairs gives such ports a
# buffer again before it legalizes, and the routed repair may not take them out.

# The cells that count as a port's buffer: buffers, hold delay cells and inverters (which repair puts in a
# buffer's place).
set ::port_buffer_pattern {^(BUF|HB|INV)}

# The input ports other than the clocks whose net reaches logic, each with the masters of its loads.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -inline -not -regexp $loads $::port_buffer_pattern]] == 0} continue
    lappend found [list $bterm $loads]
  }
  return $found
}

# An input port that reaches logic gets a buffer again; an unread input keeps none. An output port driven by
# anything but a buffer, or shared with other pins, stops the stage.
proc restore_port_buffers {stage} {
  if {!$::env(KEEP_PORT_BUFFERS)} return
  set restored 0
  foreach item [unbuffered_inputs] {
    lassign $item bterm loads
    set tag [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_${stage}_$tag -net_name port_net_${stage}_$tag
    puts "port buffers: [$bterm getName] drove [llength $loads] loads ([join [lsort -unique $loads]]) and has a buffer again"
    incr restored
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
    set iterms [$net getITerms]
    set drivers {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { lappend drivers [[[$iterm getInst] getMaster] getName] }
    }
    if {[llength $iterms] != 1 || ![regexp $::port_buffer_pattern [lindex $drivers 0]]} {
      error "port buffers: output [$bterm getName] is driven by [join $drivers] with [llength $iterms] pins on its net"
    }
  }
  puts "port buffers: $restored input ports given a buffer again at $stage"
}

# The routed repair reroutes what it changes, so a buffer cannot be put back after it: the input ports'
# buffers are kept from it (on 1) and released after it (on 0).
proc hold_port_buffers {on} {
  if {!$::env(KEEP_PORT_BUFFERS)} return
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp $::port_buffer_pattern [[$inst getMaster] getName]]} continue
      if {$on} { set_dont_touch [get_cells [$inst getName]] } else { unset_dont_touch [get_cells [$inst getName]] }
      incr held
    }
  }
  puts "port buffers: [expr {$on ? {held} : {released}}] $held"
}

# After the last repair every input port that reaches logic must do so through its buffer.
proc check_port_buffers {stage} {
  if {!$::env(KEEP_PORT_BUFFERS)} return
  set missing [lmap item [unbuffered_inputs] { [lindex $item 0] getName }]
  if {[llength $missing] > 0} {
    error "port buffers: [llength $missing] input ports reach logic with no buffer after $stage: [join $missing]"
  }
  puts "port buffers: every input port that reaches logic has its buffer after $stage"
}
