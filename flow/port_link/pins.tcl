# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]

# List the ports that match each pattern in turn, buses from bit 0 up
proc ports { args } {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    if { ![llength $found] } {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly over a stretch of the south or north edge, on M5 tracks
proc place_edge { edge from to names } {
  set pitch 0.048
  set offset 0.012
  set step [expr { ($to - $from) / [llength $names] }]
  if { $step < 2 * $pitch } {
    error "pins: [llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set block [ord::get_db_block]
  set y [expr { $edge eq "south" ? 0.0 : [[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron]) }]
  set index 0
  foreach name $names {
    set x [expr { $from + ($index + 0.5) * $step }]
    set x [expr { $offset + round(($x - $offset) / $pitch) * $pitch }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge from $from to $to um"
}

# Place PIPE south in lane order, each lane's receive beside its transmit
set middle [expr { $die_width / 2 }]
set lane0 [ports pipe_rx0_clk pipe_rx0_valid pipe_rx0_header* pipe_rx0_data* pipe_tx0_valid pipe_tx0_header* pipe_tx0_data*]
set lane1 [ports pipe_rx1_clk pipe_rx1_valid pipe_rx1_header* pipe_rx1_data* pipe_tx1_valid pipe_tx1_header* pipe_tx1_data*]
place_edge south 2.0 [expr { $middle - 1.0 }] $lane0
place_edge south [expr { $middle - 1.0 }] [expr { $middle + 1.0 }] [ports pipe_tx_clk]
place_edge south [expr { $middle + 1.0 }] [expr { $die_width - 2.0 }] $lane1

# Place the reference sideband and test pins north, next to the west corner
set corner_end [expr { 0.15 * $die_width }]
set sideband [ports ref_clk ref_rst_n sb_* scan_clk test_mode scan_en scan_in* scan_out*]
place_edge north 2.0 $corner_end $sideband

# Place the core interface north, with the core clock in its middle
set core [ports rx_word_* tx_word_* retry_* credit_* config_* status_* wake_* core_rst_n]
set half [expr { [llength $core] / 2 }]
set core [concat [lrange $core 0 [expr { $half - 1 }]] [ports core_clk] [lrange $core $half end]]
place_edge north [expr { $corner_end + 2.0 }] [expr { $die_width - 2.0 }] $core
