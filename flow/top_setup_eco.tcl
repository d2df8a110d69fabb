# Threshold swaps for setup on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_start.odb
set_thread_count $::env(NUM_CORES)

# Time the extracted wires with the functional constraints, as sign-off does
set spef $::env(RESULTS_DIR)/setup_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "setup_eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap thresholds alone: the flavours share footprints and pins, so the
# routed wires stand and only the GDS changes
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
puts "setup_eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
