# Top after detailed routing, with hold pads

source [file join [file dirname [info script]] top_hold_pads.tcl]
pad_hold_misses $::env(TOP_ROUTED_HOLD_MARGIN)
source [file join [file dirname [info script]] top_post_route.tcl]
