# Top clock tree preparation

source [file join [file dirname [info script]] top_clock_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the core and APB clock muxes and their select inverters right inside
# the core_clk pin. The partitions take core_clk ahead of the mux, so the
# top's own tree and the partitions' branch then start from the same point,
# and scan_clk reaches both muxes at the same time in the shift mode.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu) }]
set pin_y [expr { [$pin_box yMin] / double($dbu) }]
set x [expr { $pin_x - 3.0 }]
foreach cell [get_cells -hierarchical {u_clocking.u_core_mux.* u_clocking.u_apb_mux.*}] {
  set inst [sta::sta_to_db_inst $cell]
  place_inst -name [$inst getName] -location [list $x [expr { $pin_y - 4.0 }]]
  set x [expr { $x + [[$inst getMaster] getWidth] / double($dbu) + 0.216 }]
}
detailed_placement
foreach cell [get_cells -hierarchical {u_clocking.u_core_mux.* u_clocking.u_apb_mux.*}] {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
puts [format "top_cts: clock muxes at %.1f %.1f" $pin_x $pin_y]

# Keep the muxes and gates single, so that the offsets and the test clock
# find them where they were put
source $::env(TOP_ROUTER_HOOKS)
keep_clock_logic 1

# Price and route the clock trunks on the layers of the level's settings
set_routing_layers -clock $::env(TOP_CLOCK_LAYERS)

# Move each memory's clock gate to the memory's clock pins, so that the tree
# reaches the gate there and the gate drives a short net
set memory_pins {}
foreach iterm [memory_clock_pins] {
  if { [$iterm getNet] ne "NULL" } {
    lappend memory_pins $iterm
  }
}
set gate_pins {}
foreach iterm $memory_pins {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver ne "NULL" } {
    dict lappend gate_pins [[$driver getInst] getName] $iterm
  }
}
dict for {name iterms} $gate_pins {
  place_inst -name $name -location [pins_centre $iterms]
}
puts "top_cts: [dict size $gate_pins] memory clock gates moved to their memories"

# Buffer the scan enable and test mode nets, which placement repair leaves
# alone while case analysis holds them
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Take the memories' clock pins off their clock gates until the tree stands.
# The tree builder would otherwise give them a macro tree of their own, apart
# from the registers that they exchange data with; top_post_cts.tcl hangs them
# back on their gates, from the list that this step leaves in the results.
set entries {}
foreach iterm $memory_pins {
  lappend entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
set list [open $::env(RESULTS_DIR)/top_memory_clock_pins.txt w]
puts $list [join $entries \n]
close $list
puts "top_cts: [llength $memory_pins] memory clock pins taken off their nets"
