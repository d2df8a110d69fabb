# Link layer top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME         = link_top
export DESIGN_NICKNAME     = link_top
export MACRO_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export PARTITION_LEF      ?= $(PROJECT_DIR)/build/port_link/port_link.lef
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(PARTITION_LEF)
export GDS_ALLOW_EMPTY     = fake.*

# Floorplan
# Channels and edges stay on the 0.432 um grid of sites and M5 tracks, so that the
# partitions' pins fall on the top's tracks; channels stay under the 12 um limit
export TOP_CHANNEL         = 10.368
export TOP_EDGE            = 14.688
export TOP_SOUTH_GAP       = 4.32
export TOP_ARBITER_CHANNEL = 20.304
export TOP_BAND_MARGIN     = 20
export TOP_UTILIZATION     = 50
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/link_top/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/link_top/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/link_top/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY       = 0.55
