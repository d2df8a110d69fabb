# Port link partition, functional mode

# Clocks
# The lane clocks are recovered from the link, so they run at the +300 ppm
# edge of 312.5 MHz.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pipe_rx0_clk -period 3199 [get_ports pipe_rx0_clk]
create_clock -name pipe_rx1_clk -period 3199 [get_ports pipe_rx1_clk]
create_clock -name pipe_tx_clk -period 3200 [get_ports pipe_tx_clk]
create_clock -name ref_clk -period 41667 [get_ports ref_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks {pipe_rx0_clk pipe_rx1_clk pipe_tx_clk ref_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Hold the test controls off, so that every clock mux passes its functional
# clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Tie the scan inputs low, since they reach only the scan inputs of the
# chains, which the shift mode times.
set_case_analysis 0 [get_ports scan_in]
# Stop the scan clock, which only the shift mode runs.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
# Timing views are written without drivers, since a driver on the clock pins
# would be counted into every arc of the view.
if {![info exists ::port_link_views] || !$::port_link_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE receive
# The PHY gives 1.3 ns and 0.2 ns at the top's pins. The top's clock and data
# wires from the pin row right below the partition take up to 50 ps more.
foreach lane {0 1} {
    set lane_inputs [get_ports "pipe_rx${lane}_data pipe_rx${lane}_header pipe_rx${lane}_valid"]
    set_input_delay -clock pipe_rx${lane}_clk -max 1350 $lane_inputs
    set_input_delay -clock pipe_rx${lane}_clk -min 150 $lane_inputs
}

# PIPE transmit
set transmit_outputs [get_ports {
    pipe_tx0_data pipe_tx0_header pipe_tx0_valid
    pipe_tx1_data pipe_tx1_header pipe_tx1_valid
}]
set_output_delay -clock pipe_tx_clk -max 1350 $transmit_outputs
set_output_delay -clock pipe_tx_clk -min -200 $transmit_outputs

# Core interface to the port engine
# Every port here is registered on both sides. A retry read leaves the tracker
# at edge 0 and is registered at the header store at edge 1, and the return
# comes back the same way, with three cycles of the seven spare. The port
# engine sits right north of the partition, so the top gets 40% of the cycle
# on each side for its wires and registers, and the partition keeps 600 ps.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {
    tx_word_valid tx_word_data tx_word_kind tx_word_bytes
    retry_return_valid retry_return_data
    credit_return_valid credit_return_class
    config_valid config_address config_data
    wake_request wake_engine_quiet
}]
set core_outputs [get_ports {
    rx_word_valid rx_word_data rx_word_kind rx_word_bytes rx_word_error
    tx_word_ready
    retry_write_valid retry_write_entry retry_write_word retry_write_data
    retry_read_valid retry_read_entry
    config_ack
    status_link_state status_in_reset status_event
    wake_stop_request wake_clock_on
}]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The engine's transmit clock gate takes tx_word_ready at the top. Its clock
# arrives about 190 ps ahead of the registers' and its setup is some 80 ps,
# so the partition gives the top 150 ps more of the cycle on this output.
set_output_delay {*}$core_outside -max 550 [get_ports tx_word_ready]

# Reference sideband
# The PHY takes 20 ns of the reference cycle at the top's west pins, and the
# top's wires to the partition's north-west corner add at most 2 ns more.
set reference_outside [at_mean_arrival ref_clk]
set sideband_inputs [get_ports {sb_lfps_detect sb_phy_ready}]
set sideband_outputs [get_ports {sb_lfps_send sb_power_down}]
set_input_delay {*}$reference_outside -max 22000 $sideband_inputs
set_input_delay {*}$reference_outside -min 0 $sideband_inputs
set_output_delay {*}$reference_outside -max 22000 $sideband_outputs
set_output_delay {*}$reference_outside -min 0 $sideband_outputs

# Scan outputs
# In functional mode the scan outputs follow the last flop of each chain, and
# nothing reads them. Bound their wires to one core cycle so that they are
# not left unconstrained. The shift mode times them against the tester.
set_max_delay 1000 -to [get_ports scan_out]

# Resets
# Both resets assert asynchronously and are released through synchronizers.
# Bound their wires to one core cycle, and leave out the hold check, which
# has no clock to refer to.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# Core and transmit clocks
# The receive and transmit FIFOs cross here with Gray pointers, and the link
# reset with a request and an acknowledge. Bound each path to one core cycle,
# so that a pointer's bits and the words it announces settle within one read
# cycle, and leave out the hold check between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pipe_tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pipe_tx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pipe_tx_clk] -to [get_clocks core_clk]

# Core and lane clocks
# The link reset request and acknowledge, the lock flags and the flags of
# words dropped in link reset cross here, each through its own synchronizer.
# Bound them to one core cycle and leave out the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {pipe_rx0_clk pipe_rx1_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {pipe_rx0_clk pipe_rx1_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {pipe_rx0_clk pipe_rx1_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {pipe_rx0_clk pipe_rx1_clk}] -to [get_clocks core_clk]

# Lane and transmit clocks
# Words written into an elastic buffer on a lane clock are read on the
# transmit clock once the synchronized Gray write pointer covers them.
# Nothing goes back, since the read side alone measures the fill and adds or
# drops SKP words. Bound each path to one lane cycle and leave out the hold
# check.
set_max_delay 3199 -ignore_clock_latency -from [get_clocks {pipe_rx0_clk pipe_rx1_clk}] -to [get_clocks pipe_tx_clk]
set_false_path -hold -from [get_clocks {pipe_rx0_clk pipe_rx1_clk}] -to [get_clocks pipe_tx_clk]

# Core and reference clocks
# The clock request, link state, power requests and the timer limits cross
# here as levels through synchronizers, and the limits are held while their
# request is up. Bound each path to one core cycle and leave out the hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
