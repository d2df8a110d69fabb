# Port link partition, scan shift mode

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

# Mode
# Hold the test controls on, so that every clock mux passes scan_clk and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Stop the functional clocks, which the clock muxes no longer pass.
set_case_analysis 0 [get_ports {core_clk pipe_rx0_clk pipe_rx1_clk pipe_tx_clk ref_clk}]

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
    core_rst_n ref_rst_n
    pipe_rx0_data pipe_rx0_header pipe_rx0_valid
    pipe_rx1_data pipe_rx1_header pipe_rx1_valid
    sb_lfps_detect sb_phy_ready
    tx_word_valid tx_word_data tx_word_kind tx_word_bytes
    retry_return_valid retry_return_data
    credit_return_valid credit_return_class
    config_valid config_address config_data
    wake_request wake_engine_quiet
}]
set_input_delay {*}$tester -max 4000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
