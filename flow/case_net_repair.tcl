# Repair of the test mode and scan enable trees on global routes

# The timer gives a net that case analysis holds no slew, and sign-off
# judges it: on a trial layout one inverter of test_mode drove the selects
# of the lane clock muxes' clones 47 ps over the slew limit at SS. Lift the
# case analysis while repair_design sees these trees.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
