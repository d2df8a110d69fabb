# Router settings of the top's clock tree hooks

# Keep the clock muxes and gates single while the tree is built, so that
# the hooks find them where they were put; laypnr copies them otherwise
proc keep_clock_logic { on } {
  set_opt_config -keep_logic $on
}

# Repair timing on the routed layout with extracted wires; the router's own
# command routes and extracts again after each round and undoes a bad one
proc repair_routed { setup_margin hold_margin } {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -hold_args [list -max_buffer_percent 0.5] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# Leave out the repair against switching neighbours, which no limit asks for
# and sign-off does not time: at the top it buffered every net into or over
# the partitions
proc skip_noise_repair { } {
  set_signoff_parts -noise_cures 0
}

# Repair hold, padding only the ends that miss the margin
proc repair_hold_missed { margin } {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
