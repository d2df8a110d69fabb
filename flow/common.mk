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

# Clock tree
# Repair waits for the constraints to be read again behind the tree, since
# the port delays count from the clock arrival that the tree sets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# Build the trees of BUFx12f in LVT, and aim at 60 ps of slew at the registers,
# the sign-off limit at the typical corner; the skew bound is the level's
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF           = BUFx12f_ASAP7_75t_L
export CTS_MAX_SLEW           = 60
# Bound the skew below the 80 ps of the lane and transmit trees; the core's
# 100 ps spans the whole chip, so a partition keeps half of it
export CTS_MAX_SKEW           = 50
export SETUP_SLACK_MARGIN     = 10
# Hold in a block reads 4 to 6 ps worse in flat timing of the chip, and routing
# takes back up to 4 ps of what the repair left, so aim 15 ps past hold
export HOLD_SLACK_MARGIN      = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/pre_global_route.tcl
# The ASAP7 technology has no antenna rules, so there is nothing to repair
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
