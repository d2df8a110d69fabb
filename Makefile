# Ijolite-LL link layer

LEVEL ?= port_link
BUILD ?= build/$(LEVEL)

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Sources, constraints and macros of each level
RTL_port_link        = $(sort $(wildcard rtl/port_link/*.v)) $(sort $(wildcard rtl/common/*.v))
RTL_link_top         = $(sort $(wildcard rtl/link_top/*.v)) $(sort $(wildcard rtl/common/*.v)) rtl/port_link/port_link.v
BLACKBOXES_link_top  = port_link
KEEP_MODULES_link_top = pool_bank
MACROS_link_top      = fakeram_256x128 fakeregfile_128x64
PARTITION_LEF       ?= build/port_link/views/port_link.lef

RTL        = $(RTL_$(LEVEL))
BLACKBOXES = $(BLACKBOXES_$(LEVEL))
KEEP_MODULES = $(KEEP_MODULES_$(LEVEL))
MACROS     = $(MACROS_$(LEVEL))
SDC       ?= constraints/$(LEVEL).func.sdc
MODE_SDCS  = $(wildcard constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc)

.PHONY: help
help:
	@echo "make synth LEVEL=port_link|link_top    synthesis, prints cells, registers and area"
	@echo "make floorplan LEVEL=...               floorplan with pins, macros, taps, grid and scan flops"
	@echo "make place LEVEL=... [FROM=stage]      placement with stitched scan chains; FROM restarts at a stage"
	@echo "make timing LEVEL=...                  setup slack by clock and failing paths of the placement"
	@echo "make cts|grt|route|finish LEVEL=...    clock tree, global route, detailed route and fill, GDS; FROM restarts"
	@echo "make stage-report LEVEL=... STAGE=...  slack by corner, clock trees and hold buffers of 4_cts, 5_1_grt or 6_final"
	@echo "make views                             the routed partition's LEF, Liberty at SS, TT and FF, GDS and netlist"
	@echo "make release                          the release bars of sign-off on both routed levels, side by side"
	@echo "make handoff                          hand-off views of both routed levels in build/handoff, each read back"
	@echo "make routed-image LEVEL=...            pictures of the routed layout in runs/LEVEL_routed.png and, without wires, LEVEL_blocks.png"
	@echo "make abstract                          LEF abstract of the partition's floorplan, for an early top"
	@echo "make place-def LEVEL=...               placed database as DEF in build/LEVEL/placed.def"
	@echo "make layout-image LEVEL=...            picture of the placed layout in runs/LEVEL_placed.png"
	@echo "make check-floorplan LEVEL=...         floorplan and scan targets on the placed design"
	@echo "make ci-place                          the partition through placement, checked in every mode"
	@echo "Builds go to build/LEVEL; BUILD=folder, SDC=file and FLOW_CONFIG=file change that."

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif
-include mk/*.mk
include tools/flow.mk
