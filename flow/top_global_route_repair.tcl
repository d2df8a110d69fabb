# Top repair on global routes

# Repair slew, load and length on the global routes, then setup, then hold
# with the delay cells free. Hold waits for the global routes, since after
# the tree the partitions' scan_clk pins were timed up to 90 ps later than
# their routes give. The scan enable and test mode nets, which case analysis
# holds, are repaired too: sign-off judges their slew.
estimate_parasitics -global_routing
repair_design -case_ports -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup

source $::env(TOP_ROUTER_HOOKS)
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
repair_hold_missed $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew and load again on the scan enable's and test mode's trees
# with their case analysis lifted, since the timer gives a net that case
# analysis holds no slew, and sign-off does: on a trial layout the scan
# enable's inverters came out up to 66 ps over the slew limit at SS
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
