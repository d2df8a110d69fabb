# Engine line gates

# The engines copy a whole line, flop to flop, from registers below several
# small gates into 256 registers below one gate (u_copy_gate, u_current_gate).
# The tree builder hangs those 256 a level deeper, so their clock comes late
# and every bit of the copy asks for hold cells. Move each such gate up its
# branch until its registers are level with the registers that feed them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_pins_of { pattern } {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  return $pins
}

set moves 0
set offsets {}
set engines {}
foreach cell [get_cells -quiet u_engine*.u_transmit.u_current_gate.u_icg] {
  regexp {^(u_engine[0-9]+)\.} [get_name $cell] -> engine
  lappend engines $engine
}
if { [llength $engines] == 0 } {
  error "top_line_gates: no engine line gates found"
}
foreach engine [lsort -unique $engines] {
  foreach {gate capture launch} [list \
      $engine.u_receive.u_copy_gate.u_icg "$engine.u_receive.line_write_n*" "$engine.u_receive.g_line_word*word_store*" \
      $engine.u_transmit.u_current_gate.u_icg "$engine.u_transmit.line_current_n*" "$engine.u_transmit.line_next*"] {
    set gate_inst [$block findInst $gate]
    set capture_pins [clock_pins_of $capture]
    set launch_pins [clock_pins_of $launch]
    if { $gate_inst eq "NULL" || [llength $capture_pins] == 0 || [llength $launch_pins] == 0 } {
      error "top_line_gates: $gate or its registers not found"
    }

    # Pick the net up the branch that takes the gate closest to level
    set excess [expr { [mean [lmap iterm $capture_pins { late_arrival $iterm }]]
                       - [mean [lmap iterm $launch_pins { late_arrival $iterm }]] }]
    set chain [clock_nets_above [[$gate_inst findITerm CLK] getNet]]
    set here [lindex $chain 0 1]
    set leaf_driver [[[lindex $chain 0 0] getFirstOutput] getInst]
    set tap_delay [expr { [late_arrival [output_pin $leaf_driver]] - [late_arrival [input_pin $leaf_driver]] }]
    set best [lindex $chain 0 0]
    set best_error [expr { abs($excess) }]
    set best_gain 0.0
    foreach entry [lrange $chain 1 end] {
      lassign $entry net arrival
      set gain [expr { $here - $arrival - $tap_delay }]
      set error [expr { abs($excess - $gain) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
        set best_gain $gain
      }
    }

    # Feed the gate from there through a buffer halfway, so that neither wire
    # is long. A lag within the offsets' tolerance is left to hold repair.
    set old [[$gate_inst findITerm CLK] getNet]
    if { $excess <= $::env(TOP_OFFSET_TOLERANCE) } {
      set best $old
      set best_gain 0.0
    }
    if { $best ne $old } {
      [$gate_inst findITerm CLK] disconnect
      [$gate_inst findITerm CLK] connect $best
      remove_unloaded_buffers $old
      lassign [[[$best getFirstOutput] getInst] getLocation] x y
      lassign [$gate_inst getLocation] gate_x gate_y
      insert_buffer -net [sta::db_to_sta_net $best] -load_pins [list [sta::db_to_sta_pin [$gate_inst findITerm CLK]]] \
        -buffer_cell $::env(TOP_TAP_BUFFER) -buffer_name line_tap -net_name line_tap \
        -location [list [expr { double($x + $gate_x) / 2 / $dbu }] [expr { double($y + $gate_y) / 2 / $dbu }]]
      incr moves
    }
    lappend offsets [list $gate $excess $best_gain]
  }
}
estimate_parasitics -placement

# Report what each gate lagged and how far it moved
foreach entry $offsets {
  lassign $entry gate excess gain
  puts [format "top_line_gates: %s %+.1f ps behind its feeders, moved %.1f ps earlier" $gate $excess $gain]
}
puts "top_line_gates: $moves of [llength $offsets] line gates moved up their branch"
