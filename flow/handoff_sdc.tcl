# Mode constraints written out from the routed netlist

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes $::env(HANDOFF_CELL)
read_spef $::env(HANDOFF_SPEF)

# Read the mode as sign-off does, in the timer that it uses and behind the
# built tree, so that each port budget is taken against the same register
# at the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "sdc: wrote $::env(HANDOFF_SDC) from [file tail $::env(HANDOFF_MODE_SDC)]"
