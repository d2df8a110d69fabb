# Scheduled clock offsets

source [file join [file dirname [info script]] top_clock_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_offset $::env(TOP_EARLY_OFFSET)
set late_offset $::env(TOP_LATE_OFFSET)
set offset_limit $::env(TOP_OFFSET_LIMIT)
set insertion_limit $::env(TOP_INSERTION_LIMIT)
set ::top_offset_cells {}

# Find the groups before the tree changes under them
set early_pins [early_clock_pins]
set late_pins [late_clock_pins]
puts "top_offsets: [llength $early_pins] early and [llength $late_pins] late registers"

# Early group, one leaf net at a time. Its registers move up the tree to the
# net whose arrival, plus one cell, comes closest to the target, and take a
# buffer of their own there, placed at the net's driver so that the tree's
# net carries no long wire to them. Behind a clock gate, the way up ends at the gate,
# so the group gets a copy of the gate, with the same enable, fed from the
# gate's own clock net further up.
set count 0
set early_groups {}
dict for {leaf_name iterms} [pins_by_net $early_pins] {
  set leaf [$block findNet $leaf_name]
  set current [mean [lmap iterm $iterms { late_arrival $iterm }]]
  set target [expr { $current - $early_offset }]
  set chain [clock_nets_above $leaf]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set buffer_delay [expr { [late_arrival [output_pin $leaf_driver]] - [late_arrival [input_pin $leaf_driver]] }]
  set candidates [lmap entry [lrange $chain 1 end] { concat $entry buffer $buffer_delay }]
  set gate [[[lindex $chain end 0] getFirstOutput] getInst]
  if { [string match ICG* [[$gate getMaster] getName]] } {
    set gate_clock [$gate findITerm CLK]
    set gate_delay [expr { [late_arrival [$gate findITerm GCLK]] - [late_arrival $gate_clock] }]
    foreach entry [clock_nets_above [$gate_clock getNet]] {
      lappend candidates [concat $entry gate $gate_delay]
    }
  }

  # Pick the net, never earlier than the limit allows
  set best ""
  set best_error 1e9
  set index -1
  foreach candidate $candidates {
    incr index
    lassign $candidate net arrival kind cell_delay
    set arrival [expr { $arrival + $cell_delay }]
    if { $current - $arrival > $offset_limit } {
      continue
    }
    set error [expr { abs($arrival - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_kind $kind
      set best_index $index
      set best_error $error
    }
  }
  if { $best eq "" } {
    puts "top_offsets: no net for the early registers on $leaf_name"
    continue
  }

  lassign [pins_centre $iterms] x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  incr count
  if { $best_kind eq "gate" } {
    set name offset_early_gate_$count
    place_inst -name $name -cell [[$gate getMaster] getName] -location [list $x $y]
    set copy [$block findInst $name]
    set net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm CLK] connect $best
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
  } else {
    foreach iterm $iterms {
      $iterm connect $best
    }
    # Put the tap halfway from the tree's buffer to the registers. At the
    # buffer, it drove up to 126 um of wire, and the registers' clock slew
    # reached 77 ps at TT against the 60 ps limit.
    lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
    set tap_x [expr { (double($tap_x) / $dbu + $x) / 2 }]
    set tap_y [expr { (double($tap_y) / $dbu + $y) / 2 }]
    set copy [insert_buffer -net [sta::db_to_sta_net $best] \
      -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
      -buffer_cell $::env(TOP_TAP_BUFFER) -buffer_name offset_early_$count -net_name offset_early_$count \
      -location [list $tap_x $tap_y]]
    set copy [sta::sta_to_db_inst $copy]
  }
  lappend ::top_offset_cells [$copy getName]
  lappend early_groups [list [$copy getName] $iterms $current $candidates $best_index]
  puts [format "top_offsets: early %d registers of %s from %.1f ps, by a %s at %s" \
    [llength $iterms] $leaf_name $current $best_kind [$best getName]]
}

# Move a group's cell one net further up where the estimate fell short of
# the target, as long as the limit allows
for { set pass 0 } { $pass < 2 } { incr pass } {
  estimate_parasitics -placement
  set moved 0
  set refined {}
  foreach group $early_groups {
    lassign $group name iterms current candidates index
    set achieved [expr { $current - [mean [lmap iterm $iterms { late_arrival $iterm }]] }]
    set kind [lindex $candidates $index 2]
    set next [expr { $index + 1 }]
    if { $achieved < $early_offset - $::env(TOP_OFFSET_TOLERANCE) && $next < [llength $candidates]
         && [lindex $candidates $next 2] eq $kind
         && $current - [lindex $candidates $next 1] - [lindex $candidates $next 3] <= $offset_limit } {
      set cell [$block findInst $name]
      set input [$cell findITerm [expr { $kind eq "gate" ? "CLK" : "A" }]]
      $input disconnect
      $input connect [lindex $candidates $next 0]
      set index $next
      incr moved
    }
    lappend refined [list $name $iterms $current $candidates $index]
  }
  set early_groups $refined
  puts "top_offsets: $moved early groups moved further up"
  if { $moved == 0 } {
    break
  }
}

# Late group, one leaf net at a time: a buffer ahead of the group's pins on
# its leaf net, then as many more as the target needs, judged by the delay
# that the first one added
set late_nets {}
dict for {leaf_name iterms} [pins_by_net $late_pins] {
  set current [mean [lmap iterm $iterms { late_arrival $iterm }]]
  set target [expr { min($current + $late_offset, $insertion_limit) }]
  dict set late_nets $leaf_name [list $iterms $current $target]
}
proc add_late_stage { iterms } {
  set net [[lindex $iterms 0] getNet]
  set name offset_late_[incr ::top_late_stages]
  set cell [insert_buffer -net [sta::db_to_sta_net $net] \
    -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
    -buffer_cell $::env(TOP_OFFSET_BUFFER) -buffer_name $name -net_name $name]
  lappend ::top_offset_cells [[sta::sta_to_db_inst $cell] getName]
}
set ::top_late_stages 0
if { $late_offset > 0 } {
  dict for {leaf_name group} $late_nets {
    add_late_stage [lindex $group 0]
  }
  estimate_parasitics -placement
  dict for {leaf_name group} $late_nets {
    lassign $group iterms current target
    set now [mean [lmap iterm $iterms { late_arrival $iterm }]]
    set step [expr { max($now - $current, 5.0) }]
    set more [expr { int(floor(($target - $now) / $step + 0.5)) }]
    for { set stage 0 } { $stage < $more } { incr stage } {
      add_late_stage $iterms
    }
  }
}
puts "top_offsets: $::top_late_stages late buffers on [dict size $late_nets] leaf nets"

# Keep the offsets through repair
estimate_parasitics -placement
set_dont_touch [lmap name $::top_offset_cells { sta::db_inst_to_sta [$block findInst $name] }]

# Pad the one-hot select nets for hold at the fast corner, ahead of their
# fan-out to the bank inputs, so that the address, enable and write-data pins
# need no buffers of their own
set margin $::env(TOP_SELECT_HOLD_MARGIN)
set select_nets [pool_select_nets]
set pads {}
for { set round 0 } { $round < $::env(TOP_SELECT_PADS) } { incr round } {
  set short {}
  foreach net $select_nets {
    set path [lindex [find_timing_paths -path_delay min -through $net -corner fast] 0]
    if { $path ne "" && [get_property $path slack] < $margin } {
      lappend short $net
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach net $short {
    set name hold_select_[llength $pads]
    lappend pads [insert_buffer -net $net -buffer_cell $::env(TOP_SELECT_PAD_CELL) \
      -buffer_name $name -net_name $name]
  }
  estimate_parasitics -placement
}
if { [llength $pads] } {
  set_dont_touch $pads
}
puts "top_offsets: [llength $pads] hold pads on [llength $select_nets] select nets"
