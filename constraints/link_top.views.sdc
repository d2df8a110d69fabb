# Link layer top, timing views for both modes

# Read the functional constraints without their drivers
set ::link_top_views 1
source [file join [file dirname [info script]] link_top.func.sdc]
set ::link_top_views 0

# Scan clock
# One view serves both of the SoC's modes, so the scan clock runs beside the
# functional clocks and the test controls are left free, as in the
# partition's views. The SoC's case analysis then stops the clocks that a
# mode does not run.
unset_case_analysis [get_ports {test_mode scan_en scan_in scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The clock muxes pass either scan_clk or the functional clocks, never both
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk apb_clk ref_clk pipe*_clk}]

# Reset bypass
# With test_mode free, the pin resets would reach every register of their
# domain through the bypass and give each of them a setup arc from the pin.
# The SoC holds test_mode at 0 in its functional mode and the tester holds
# the resets still in shift, so the pin-to-reset arcs are disabled.
set_disable_timing -from A1 -to Y [get_cells {u_clocking.u_core_reset.u_bypass u_clocking.u_apb_reset.u_bypass u_clocking.u_core_reset_apb.u_bypass}]
