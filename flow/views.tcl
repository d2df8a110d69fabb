# Partition timing view of one corner

# Load the libraries of this corner alone. With several corners in one
# session, every view would get the slow corner's clock-to-output.
set libraries [dict get { ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES } $::env(VIEW_CORNER)]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without drivers, since a driver on a clock pin would
# be counted into every arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
