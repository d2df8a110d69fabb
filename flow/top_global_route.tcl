# Top before global routing

# Keep the clock trunks on the layers of the level's settings, then add the
# level's other modes
set_routing_layers -clock $::env(TOP_CLOCK_LAYERS)
source [file join [file dirname [info script]] pre_global_route.tcl]
