# Port link partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME         = port_link
export DESIGN_NICKNAME     = port_link
export MACRO_LIBS          =

# Floorplan
export OUTLINE_UTILIZATION = 58
export OUTLINE_ASPECT      = 2
export OUTLINE_MARGIN      = 1.08
# Hold the die at the outline of the RTL freeze (51.408 x 102.870 um, 5,288 um2),
# which the top's floorplan and the outline goal take; sized from the cells
# of the netlist after it, the die came 86 um2 larger
export OUTLINE_DIE         = 51.408 102.870
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/port_link/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/port_link/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/port_link/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY       = 0.62

# Global route
# Repair the test mode and scan enable trees, whose slew case analysis hides
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/case_net_repair.tcl
