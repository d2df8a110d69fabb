# Top after detailed routing

# Repair the last hold misses on extracted wires. The repairs before routing
# work on estimated wires, and with their 5 ps margin a few scan hops came
# out of routing up to 1.7 ps short at FF.
source $::env(TOP_ROUTER_HOOKS)
repair_routed_hold $::env(TOP_ROUTED_HOLD_MARGIN)
