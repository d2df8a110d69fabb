# Top pins

# Place the macros first, since the PIPE and fabric pins line up with them
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] .. pin_edges.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr { [[$block getDieArea] yMax] / double($dbu) }]

# Put each port's PIPE pins right below the same pins of its partition
set count 0
foreach inst [instances_of port_link] {
  regexp {u_port(\d)$} [$inst getName] -> port
  set origin [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { ![regsub {^pipe_} [$mterm getName] "pipe${port}_" name] } {
      continue
    }
    set box [$mterm getBBox]
    set x [expr { ($origin + ([$box xMin] + [$box xMax]) / 2) / double($dbu) }]
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
    incr count
  }
}
puts "pins: $count PIPE pins under their partitions"

# Put the fabric north over the pool, received side west and transmit side east, with the core clock between them
set pool_left 1e9
set pool_right 0
foreach inst [instances_of fakeram_256x128] {
  set box [$inst getBBox]
  set pool_left [expr { min($pool_left, [$box xMin] / double($dbu)) }]
  set pool_right [expr { max($pool_right, [$box xMax] / double($dbu)) }]
}
set middle [expr { ($pool_left + $pool_right) / 2 }]
place_edge north $pool_left [expr { $middle - 1.0 }] [ports fab_rx_*]
place_edge north [expr { $middle - 1.0 }] [expr { $middle + 1.0 }] [ports core_clk]
place_edge north [expr { $middle + 1.0 }] $pool_right [ports fab_tx_*]

# Put each partition's four chain inputs and outputs on the south edge in
# the channel west of it. On the west edge, the chains of the eastern
# partitions crossed the die to their pins and missed the functional
# mode's one-cycle bound on scan_out.
foreach inst [instances_of port_link] {
  regexp {u_port(\d)$} [$inst getName] -> port
  set left [expr { [[$inst getBBox] xMin] / double($dbu) }]
  set names {}
  for {set chain [expr { 4 * $port + 4 }]} {$chain < 4 * $port + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_edge south [expr { $left - 8.0 }] [expr { $left - 1.0 }] $names
}

# Put the top's own chains, test, sideband, reference and APB pins west, from south to north
set top_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [concat [ports scan_clk test_mode scan_en] $top_chains \
  [ports sb* ref_clk ref_rst_n core_rst_n apb_clk apb_rst_n apb_*]]
place_edge west 5.0 [expr { $die_height - 5.0 }] $west
