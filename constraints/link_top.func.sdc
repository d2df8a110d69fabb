# Link layer top, functional mode

set ports {0 1 2 3 4 5 6 7}

# Clocks
# The lane clocks are recovered from the link, so they run at the +300 ppm
# edge of 312.5 MHz.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name ref_clk -period 41667 [get_ports ref_clk]
foreach port $ports {
    create_clock -name pipe${port}_rx0_clk -period 3199 [get_ports pipe${port}_rx0_clk]
    create_clock -name pipe${port}_rx1_clk -period 3199 [get_ports pipe${port}_rx1_clk]
    create_clock -name pipe${port}_tx_clk -period 3200 [get_ports pipe${port}_tx_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks {apb_clk ref_clk pipe*_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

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
if {![info exists ::link_top_views] || !$::link_top_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE receive, each lane on its own recovered clock
foreach port $ports {
    foreach lane {0 1} {
        set lane_inputs [get_ports "pipe${port}_rx${lane}_data pipe${port}_rx${lane}_header pipe${port}_rx${lane}_valid"]
        set_input_delay -clock pipe${port}_rx${lane}_clk -max 1300 $lane_inputs
        set_input_delay -clock pipe${port}_rx${lane}_clk -min 200 $lane_inputs
    }
}

# PIPE transmit, on the port's transmit clock
foreach port $ports {
    set transmit_outputs [get_ports "
        pipe${port}_tx0_data pipe${port}_tx0_header pipe${port}_tx0_valid
        pipe${port}_tx1_data pipe${port}_tx1_header pipe${port}_tx1_valid
    "]
    set_output_delay -clock pipe${port}_tx_clk -max 1300 $transmit_outputs
    set_output_delay -clock pipe${port}_tx_clk -min -200 $transmit_outputs
}

# Fabric
set core_outside [at_mean_arrival core_clk]
set fabric_inputs [get_ports {
    fab_rx_ready
    fab_tx_valid fab_tx_data fab_tx_port fab_tx_header fab_tx_last fab_tx_bytes
}]
set fabric_outputs [get_ports {
    fab_rx_valid fab_rx_data fab_rx_port fab_rx_header fab_rx_last fab_rx_bytes fab_rx_error
    fab_tx_ready fab_tx_port_ready
}]
set_input_delay {*}$core_outside -max 450 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 450 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Reference sideband
set reference_outside [at_mean_arrival ref_clk]
foreach port $ports {
    set sideband_inputs [get_ports "sb${port}_lfps_detect sb${port}_phy_ready"]
    set sideband_outputs [get_ports "sb${port}_lfps_send sb${port}_power_down"]
    set_input_delay {*}$reference_outside -max 20000 $sideband_inputs
    set_input_delay {*}$reference_outside -min 0 $sideband_inputs
    set_output_delay {*}$reference_outside -max 20000 $sideband_outputs
    set_output_delay {*}$reference_outside -min 0 $sideband_outputs
}

# Scan outputs
# In functional mode the scan outputs follow the last flop of each chain, and
# nothing reads them. Bound their wires to one core cycle so that they are
# not left unconstrained. The shift mode times them against the tester.
set_max_delay 1000 -to [get_ports scan_out]

# Resets
# The three resets assert asynchronously and are released through
# synchronizers. Bound their wires to one core cycle, and leave out the hold
# check, which has no clock to refer to.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n ref_rst_n}]

# APB and core clocks
# Register writes reach the core through a request and acknowledge
# handshake, with the data held until the acknowledge returns, and read
# values come back the same way. Bound each path to one core cycle and leave
# out the hold check between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
