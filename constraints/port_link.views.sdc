# Port link partition, timing views for both modes

# Read the functional constraints without their drivers
set ::port_link_views 1
source [file join [file dirname [info script]] port_link.func.sdc]
set ::port_link_views 0

# Scan clock
# One view serves both of the top's modes, so the scan clock runs beside the
# functional clocks here and the test controls are left free. The view then
# has arcs from every clock pin, and the top's case analysis stops the clocks
# that a mode does not run.
unset_case_analysis [get_ports {test_mode scan_en scan_in scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The clock muxes pass either scan_clk or the functional clocks, never both,
# so no path runs between the two sets. Timed together, the lockup latches
# borrowed across them and gave scan_clk a minimum period of 10.2 ns.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk pipe_rx0_clk pipe_rx1_clk pipe_tx_clk ref_clk}]

# Reset bypass
# The bypass hands core_rst_n and ref_rst_n straight to the partition's
# resets only while test_mode is 1. The top holds test_mode at 0 in its
# functional mode, and in its shift mode the tester holds both resets
# still, so the pin-to-reset arcs of the bypass cells are disabled here. A
# path exception would not reach the view, which keeps none with -through.
# Left in, the arcs gave every core_rst_n path in the top a 450 ps arc to
# tx_word_ready that the functional mode never sees. The partition's own
# shift mode times them.
set_disable_timing -from A1 -to Y [get_cells {u_clocking.u_core_reset_sync.u_bypass u_clocking.u_ref_reset_sync.u_bypass}]
