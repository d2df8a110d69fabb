# Top after the clock tree

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
source [file join $flow_dir top_clock_groups.tcl]

source $::env(TOP_ROUTER_HOOKS)
keep_clock_logic 0

# Feed the core clock mux straight from the core_clk pin beside it. The tree
# builder counts the mux as one sink of the root among the partitions' pins
# and puts its levels ahead of it too, which the top's own tree does not need.
set mux_input [[$block findInst u_clocking.u_core_mux.u_mux] findITerm A1]
set net [$mux_input getNet]
set root [$block findNet core_clk]
if { $net ne $root } {
  $mux_input disconnect
  $mux_input connect $root
  set removed [remove_unloaded_buffers $net]
  puts "top_post_cts: core clock mux on the core_clk pin, $removed buffers ahead of it removed"
}

# Hang the memories back on their clock gates, now on the register tree, and
# give each gate a buffer for the memory pins, which a gate is too weak to
# drive at the register tree's slew
set list [open $::env(RESULTS_DIR)/top_memory_clock_pins.txt]
set memory_pins [split [string trim [read $list]] \n]
close $list
set gate_memories {}
foreach entry $memory_pins {
  lassign $entry inst_name pin_name net_name
  set net [$block findNet $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect $net
  dict lappend gate_memories [[$net getFirstOutput] getInst] $iterm
}
# Give each memory a buffer of its own: a regfile pair's four clock pins
# (25 fF each) behind one buffer came out at 72 ps of slew at TT, over the
# 60 ps limit
set memory_buffers {}
dict for {gate iterms} $gate_memories {
  set by_memory {}
  foreach iterm $iterms {
    dict lappend by_memory [[$iterm getInst] getName] [sta::db_to_sta_pin $iterm]
  }
  dict for {memory pins} $by_memory {
    lappend memory_buffers [insert_buffer -net [sta::db_to_sta_net [[$gate findITerm GCLK] getNet]] \
      -load_pins $pins -buffer_cell $::env(TOP_MEMORY_BUFFER) -buffer_name memory_clock -net_name memory_clock]
  }
}
set_dont_touch $memory_buffers
puts "top_post_cts: [llength $memory_pins] memory clock pins back on [dict size $gate_memories] gates"
estimate_parasitics -placement

# Move each memory gate up its branch by what its memories lag the registers,
# since the gate and its buffer come on top of the leaf that the tree gave it.
# Aim a little early, which eases hold at their inputs. A buffer at the tap
# takes the long wire to the gate, which on the tree's net itself made every
# register below that net later (the header stores' by 60 ps).
set dbu [$block getDbUnitsPerMicron]
proc register_mean { clock } {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0
         && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}
for { set pass 0 } { $pass < $::env(TOP_MEMORY_PASSES) } { incr pass } {
  set registers [expr { [register_mean core_clk] - $::env(TOP_MEMORY_LEAD) }]
  dict for {gate iterms} $gate_memories {
    set excess [expr { [mean [lmap iterm $iterms { late_arrival $iterm }]] - $registers }]
    set chain [clock_nets_above [[$gate findITerm CLK] getNet]]
    set here [lindex $chain 0 1]
    set leaf_driver [[[lindex $chain 0 0] getFirstOutput] getInst]
    set tap_delay [expr { [late_arrival [output_pin $leaf_driver]] - [late_arrival [input_pin $leaf_driver]] }]
    set best [lindex $chain 0 0]
    set best_error [expr { abs($excess) }]
    foreach entry [lrange $chain 1 end] {
      lassign $entry net arrival
      set error [expr { abs($excess - ($here - $arrival - $tap_delay)) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    set old [[$gate findITerm CLK] getNet]
    if { $best ne $old } {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $best
      remove_unloaded_buffers $old
      # Halfway to the gate, so that neither wire is long
      lassign [[[$best getFirstOutput] getInst] getLocation] x y
      lassign [$gate getLocation] gate_x gate_y
      insert_buffer -net [sta::db_to_sta_net $best] -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] \
        -buffer_cell $::env(TOP_TAP_BUFFER) -buffer_name memory_tap -net_name memory_tap \
        -location [list [expr { double($x + $gate_x) / 2 / $dbu }] [expr { double($y + $gate_y) / 2 / $dbu }]]
    }
    puts [format "top_post_cts: %s %+.1f ps from the registers, clocked from %s" [$gate getName] $excess [$best getName]]
  }
  estimate_parasitics -placement
}

# Give the test clock one buffer for both muxes, so that it reaches them
# together
set muxes [lmap name { u_clocking.u_core_mux.u_mux u_clocking.u_apb_mux.u_mux } { $block findInst $name }]
set scan_net [[[lindex $muxes 0] findITerm B1] getNet]
set apb_input [[lindex $muxes 1] findITerm B1]
set apb_net [$apb_input getNet]
if { $apb_net ne $scan_net } {
  $apb_input disconnect
  $apb_input connect $scan_net
  remove_unloaded_buffers $apb_net
}
lassign [pins_centre [lmap mux $muxes { $mux findITerm B1 }]] x y
set scan_buffer [insert_buffer -net [sta::db_to_sta_net $scan_net] -buffer_cell $::env(TOP_MEMORY_BUFFER) \
  -load_pins [lmap mux $muxes { sta::db_to_sta_pin [$mux findITerm B1] }] \
  -buffer_name scan_clock -net_name scan_clock -location [list $x [expr { $y - 1.0 }]]]
set_dont_touch $scan_buffer

# Feed the partitions' scan_clk pins from the same point through a copy of
# their core_clk branch, buffer for buffer, so that the shift mode sees the
# partitions' flops where the functional mode does against the top's own.
# Fed from the west pin instead, they came some 450 ps ahead of the top's
# registers in the shift mode, and hold repair put that on the partitions'
# outputs, where it broke setup in the functional mode.
set twins {}
proc twin_of { buffer scan_root } {
  upvar twins twins
  set block [ord::get_db_block]
  if { [dict exists $twins [$buffer getName]] } {
    return [dict get $twins [$buffer getName]]
  }
  set input_net [[input_pin $buffer] getNet]
  set driver [$input_net getFirstOutput]
  if { $driver eq "NULL" } {
    set feed $scan_root
  } else {
    set feed [[output_pin [twin_of [$driver getInst] $scan_root]] getNet]
  }
  set name scan_[$buffer getName]
  lassign [$buffer getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  place_inst -name $name -cell [[$buffer getMaster] getName] -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set twin [$block findInst $name]
  [input_pin $twin] connect $feed
  [output_pin $twin] connect [odb::dbNet_create $block ${name}_net]
  dict set twins [$buffer getName] $twin
  return $twin
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "port_link" } {
    lappend partitions $inst
  }
}
set moved 0
foreach inst $partitions {
  set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set scan_input [$inst findITerm scan_clk]
  set old_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[output_pin [twin_of [$driver getInst] $scan_net]] getNet]
  remove_unloaded_buffers $old_net
  incr moved
}
set_dont_touch [lmap twin [dict values $twins] { sta::db_inst_to_sta $twin }]
set_dont_touch [lmap twin [dict values $twins] { sta::db_net_to_sta [[output_pin $twin] getNet] }]
puts "top_post_cts: scan_clk to $moved partitions through [dict size $twins] buffers beside their core_clk branch"

# Repeat the test clock from its pin. The functional mode holds scan_clk by
# case analysis, so it is made a clock only while the repeaters go in.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
unset_case_analysis [get_ports scan_clk]
estimate_parasitics -placement
repair_clock_nets
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_clk]
estimate_parasitics -placement

# Delay the APB tree to the depth of the core tree. In the shift mode the
# test clock enters both through their muxes side by side, and the paths
# between the two domains are timed on that one clock.
proc tree_depth { clock mux } {
  set output [[[ord::get_db_block] findInst $mux] findITerm Y]
  return [expr { [register_mean $clock] - [late_arrival $output] }]
}
set apb_mux u_clocking.u_apb_mux.u_mux
set shortfall [expr { [tree_depth core_clk u_clocking.u_core_mux.u_mux] - [tree_depth apb_clk $apb_mux] }]
set delays {}
proc add_apb_delay { } {
  set net [[[[ord::get_db_block] findInst u_clocking.u_apb_mux.u_mux] findITerm Y] getNet]
  return [insert_buffer -net [sta::db_to_sta_net $net] -buffer_cell $::env(TOP_OFFSET_BUFFER) \
    -buffer_name apb_tree_delay -net_name apb_tree_delay]
}
if { $shortfall > $::env(TOP_OFFSET_TOLERANCE) } {
  lappend delays [add_apb_delay]
  estimate_parasitics -placement
  set remaining [expr { [tree_depth core_clk u_clocking.u_core_mux.u_mux] - [tree_depth apb_clk $apb_mux] }]
  set step [expr { max($shortfall - $remaining, 5.0) }]
  for { set count [expr { int(floor($remaining / $step + 0.5)) }] } { $count > 0 } { incr count -1 } {
    lappend delays [add_apb_delay]
  }
  estimate_parasitics -placement
  set shortfall [expr { [tree_depth core_clk u_clocking.u_core_mux.u_mux] - [tree_depth apb_clk $apb_mux] }]
  set_dont_touch $delays
}
puts [format "top_post_cts: %d buffers behind the APB mux, %.1f ps short of the core tree" [llength $delays] $shortfall]

# Offsets and their hold pads
source [file join $flow_dir top_offsets.tcl]

# Report the clock groups before the scan mode joins the session, since its
# test clock takes the same tree
source [file join $flow_dir top_clock_report.tcl]
top_clock_report $::env(REPORTS_DIR)/top_clocks_cts.txt

# Stitch the scan chains again along the tree, now that the leaves and the
# offset groups are known. Stitched by location alone, three hops in four
# joined two leaf nets, and those took nearly all of the hold buffers.
source [file join $flow_dir scan clock_order.tcl]

# Level the engines' line gates with their feeders, where the level asks for it
if { [info exists ::env(TOP_LINE_GATES)] && $::env(TOP_LINE_GATES) } {
  source [file join $flow_dir top_line_gates.tcl]
}

# Repair in every mode, with the delay cells free for hold, which
# pad a scan hop for a fraction of the area of buffers. Where hold waits
# for global routes, setup repair keeps to plain buffers.
if { ![info exists ::env(TREE_REPAIR_ARGS)] || "-setup" ni $::env(TREE_REPAIR_ARGS) } {
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
}
source [file join $flow_dir post_cts.tcl]
