# Link layer top, release 1.2

include $(dir $(lastword $(MAKEFILE_LIST)))../link_top/config.mk

# Estimates on the top's own layers, without the repair against switching neighbours
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/top_stage_timing.tcl

# Placement
export PLACE_DENSITY       = 0.45

# Clock tree
# Level the engines' line gates with their feeders, and repair only setup
# behind the tree
export TOP_LINE_GATES      = 1
export TREE_REPAIR_ARGS    = -setup

# Global route
# Repair hold on global routes, with the delay cells
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/top_global_route_repair.tcl


# Routing
# Pad the ends that the routed wires leave short of hold, one delay cell an
# end, before the repair on extracted wires: HB3 (about 26 ps at FF) for a
# miss of up to 20 ps, else HB4 (about 35 ps)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/top_post_route_pads.tcl
export TOP_PAD_CELL_SMALL    = HB3xp67_ASAP7_75t_R
export TOP_PAD_CELL_LARGE    = HB4xp67_ASAP7_75t_R
export TOP_PAD_SMALL_DELAY   = 20
export TOP_PAD_LARGE_DELAY   = 33
# A pad stage after the hold trim takes no pad where the end's setup slack
# at any corner is under the pads' delay at SS and this much more. A chain
# of up to four HB cells takes the fewest cells and then the least area
# that cover the need, each cell counted at its least delay at FF and its
# largest at SS on the top's pad loads (HB1 12 to 90, HB2 19 to 111, HB3 25
# to 116, HB4 33 to 136 ps on release 1.4's top). An end without setup for
# the HB cells gets plain buffers, BUFx2 about 29 ps at SS for 11 ps at FF.
export TOP_PAD_SETUP_MARGIN     = 4
export TOP_PAD_HOLD_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TOP_PAD_HOLD_FAST        = 12 18 24 33
export TOP_PAD_HOLD_SLOW        = 120 150 180 180
export TOP_PAD_MAX_CHAIN        = 4
export TOP_PAD_CELL_FAST        = BUFx2_ASAP7_75t_R
export TOP_PAD_FAST_DELAY       = 11
export TOP_PAD_FAST_SLOW_DELAY  = 29
