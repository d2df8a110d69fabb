# Router settings of the top's clock tree hooks

# Keep the clock muxes and gates single while the tree is built, so that
# the hooks find them where they were put; laypnr copies them otherwise
proc keep_clock_logic { on } {
  set_opt_config -keep_logic $on
}
