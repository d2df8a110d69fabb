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
