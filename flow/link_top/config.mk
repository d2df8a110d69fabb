# Link layer top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME         = link_top
export DESIGN_NICKNAME     = link_top
export MACRO_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export PARTITION_LEF      ?= $(PROJECT_DIR)/build/port_link/views/port_link.lef
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(PARTITION_LEF)

# Timing views and layout of the routed partition, where they have been built.
# The memories have no layout of their own, and neither has a partition that
# is still a floorplan abstract.
PARTITION_VIEWS           := $(dir $(PARTITION_LEF))
PARTITION_GDS             := $(wildcard $(PARTITION_VIEWS)port_link.gds)
export SLOW_LIB_FILES     += $(wildcard $(PARTITION_VIEWS)port_link_ss.lib)
export FAST_LIB_FILES     += $(wildcard $(PARTITION_VIEWS)port_link_ff.lib)
export ADDITIONAL_GDS      = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY     = fake.*$(if $(PARTITION_GDS),,|port_link)

# Floorplan
# Channels and edges stay on the 0.432 um grid of sites and M5 tracks, so that the
# partitions' pins fall on the top's tracks; channels stay under the 12 um limit
export TOP_CHANNEL         = 10.368
export TOP_EDGE            = 14.688
export TOP_SOUTH_GAP       = 4.32
export TOP_ARBITER_CHANNEL = 20.304
# Room around the pool row: at 20 um each way, global routing overflowed on
# the horizontal layers south of the pool and in the bank pairs' columns
export TOP_POOL_SOUTH_MARGIN = 48
export TOP_POOL_NORTH_MARGIN = 28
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
# Spread the cells over the whole north band; at 0.55 they packed into its
# western three quarters
export PLACE_DENSITY       = 0.38

# Clock tree
# The core clock mux moves to the core_clk pin and the memories leave their
# gates until the tree stands, then the offsets go in ahead of repair
export PRE_CTS_TCL         = $(FLOW_DIR)/top_cts.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/top_post_cts.tcl
export TOP_ROUTER_HOOKS    = $(PROJECT_DIR)/tools/top_router.tcl
# Scan chains are stitched again along the finished tree, with a lockup
# latch between branches: the nets one level above the leaf nets
export SCAN_BRANCH_LEVELS  = 1

# Build the tree of SLVT buffers, with its trunks on M6 and M7, whose
# resistance is about half that of M4 and M5. With LVT buffers and trunks on
# M4 the top's registers came 480 ps and the partitions' pins 220 ps after
# the core_clk pin at global routing.
export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF        = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_LAYERS    = M6-M7

# Memory clocks: the buffer behind each memory gate, how far ahead of the
# registers the memories aim and in how many passes, and the buffer that
# takes a moved gate's or early group's wire off the tree's net
export TOP_MEMORY_BUFFER   = BUFx16f_ASAP7_75t_L
export TOP_MEMORY_LEAD     = 10
export TOP_MEMORY_PASSES   = 4
export TOP_TAP_BUFFER      = BUFx12f_ASAP7_75t_SL

# Keep 5 ps of hold in hand, and let the repair after the tree use the delay
# cells. The partitions keep more for flat timing, which the top's own paths
# do not need; at their 15 ps nearly every scan hop of the top took a buffer.
export HOLD_SLACK_MARGIN   = 5

# Routing
# Mend the last setup and hold misses on the routed layout, with 15 ps of
# setup and 1 ps of hold in hand
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/top_post_route.tcl
export TOP_ROUTED_SETUP_MARGIN = 15
export TOP_ROUTED_HOLD_MARGIN = 1
export TOP_HOLD_CELLS      = */HB*xp67_ASAP7_75t_*

# Scheduled offsets (ps at SS) and the limits that they keep to. The bank
# reads meet setup by some 120 ps at SS without a late offset, so the late
# group stays where the tree put it.
export TOP_EARLY_OFFSET    = 110
export TOP_LATE_OFFSET     = 0
# A group's registers spread over some 40 ps, so the groups keep 20 ps below
# the 150 ps limit
export TOP_OFFSET_LIMIT    = 130
export TOP_INSERTION_LIMIT = 600
export TOP_OFFSET_BUFFER   = BUFx4f_ASAP7_75t_L
export TOP_OFFSET_TOLERANCE = 15

# Hold pads on the bank selects: the margin at FF, the cell and the most per net
export TOP_SELECT_HOLD_MARGIN = 20
export TOP_SELECT_PAD_CELL    = HB4xp67_ASAP7_75t_R
export TOP_SELECT_PADS        = 4

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/top_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/top_final_clocks.tcl
