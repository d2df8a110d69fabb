# Link layer top, scan shift mode

set ports {0 1 2 3 4 5 6 7}

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The payload banks and header-store halves have a typical view only, so
# their delays are derated by 10% each way to cover the slow and fast corners.
foreach memory {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Mode
# Hold the test controls on, so that every clock mux passes scan_clk and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Stop the functional clocks, which the clock muxes no longer pass.
set_case_analysis 0 [get_ports {core_clk apb_clk ref_clk pipe*_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester pins
# The tester drives and samples every data pin on scan_clk during shift,
# with 40% of the cycle on each side.
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {
    scan_in
    core_rst_n apb_rst_n ref_rst_n
    fab_rx_ready
    fab_tx_valid fab_tx_data fab_tx_port fab_tx_header fab_tx_last fab_tx_bytes
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
}]
foreach port $ports {
    lappend tester_inputs {*}[get_ports "
        pipe${port}_rx0_data pipe${port}_rx0_header pipe${port}_rx0_valid
        pipe${port}_rx1_data pipe${port}_rx1_header pipe${port}_rx1_valid
        sb${port}_lfps_detect sb${port}_phy_ready
    "]
}
set_input_delay {*}$tester -max 4000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
