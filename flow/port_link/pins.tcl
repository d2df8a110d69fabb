# Partition pins

source [file join [file dirname [info script]] .. pin_edges.tcl]

set block [ord::get_db_block]
set die_width [expr { [[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron]) }]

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
