# Top after detailed routing

# Repair the last setup and hold misses on extracted wires. The repairs
# before routing work on estimated wires: with their 5 ps hold margin a few
# scan hops came out of routing up to 1.7 ps short at FF, and setup at SS
# moved by up to 30 ps between layouts of the same netlist.
source $::env(TOP_ROUTER_HOOKS)
repair_routed $::env(TOP_ROUTED_SETUP_MARGIN) $::env(TOP_ROUTED_HOLD_MARGIN)
