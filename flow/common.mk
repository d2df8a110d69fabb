# Settings shared by both levels

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Platform, corners and thresholds
export PLATFORM              = asap7
export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS       = $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/stage_timing.tcl

# Floorplan; the netlist comes sized from synthesis, so timing repair waits for placement
export REMOVE_ABC_BUFFERS    = 1
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan/replace.tcl

# Placement
# Buffer ports with RVT cells; repair may still pick faster ones where timing needs it
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export SCAN_CHAINS           = 4
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export SKIP_REPORT_METRICS   = 1
