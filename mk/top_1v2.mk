# The top's layout since release 1.2, on the partition laid out by make finish

TOP_PARTITION         ?= build/port_link

TOP_1V2_LAYOUT         = build/link_top_1v2_layout
TOP_1V2_BUILD          = build/link_top_1v2
TOP_1V2_LAYOUT_RESULTS = $(TOP_1V2_LAYOUT)/results/asap7/link_top/base
TOP_1V2_RESULTS        = $(TOP_1V2_BUILD)/results/asap7/link_top/base
TOP_1V2_TRIM           = $(abspath $(TOP_1V2_BUILD))/trim
TOP_1V2_ARGS           = LEVEL=link_top FLOW_CONFIG=flow/link_top_1v2/config.mk \
                         PARTITION_LEF=$(TOP_PARTITION)/views/port_link.lef
TOP_1V2_MAKE           = $(MAKE) --no-print-directory $(TOP_1V2_ARGS) BUILD=$(TOP_1V2_BUILD)
TOP_1V2_STAGE         ?= finish

.PHONY: top-1v2-clock top-1v2-clock-stages top-1v2-eco top-1v2-eco-stages top-1v2 top-1v2-layout top-1v2-trim top-1v2-trim-stages top-1v2-pads top-1v2-pad-stages top-1v2-needs

# The layout to GDS, then the hold strings that its routed wires do not
# need taken out, and pads where that or routing left an end short of hold
top-1v2: top-1v2-layout
	$(MAKE) --no-print-directory top-1v2-trim
	$(MAKE) --no-print-directory top-1v2-pads
	$(MAKE) --no-print-directory top-1v2-eco
	$(MAKE) --no-print-directory top-1v2-clock

top-1v2-layout:
	$(MAKE) --no-print-directory $(TOP_1V2_ARGS) BUILD=$(TOP_1V2_LAYOUT) $(TOP_1V2_STAGE)

# Time every hold string of the routed layout in both modes at SS, TT and
# FF, list those whose paths keep the repair's margin without them, and
# take them out in a routed stage of their own
top-1v2-trim:
	@rm -rf $(TOP_1V2_BUILD)
	@mkdir -p $(TOP_1V2_RESULTS) $(TOP_1V2_TRIM) $(TOP_1V2_BUILD)/reports/asap7/link_top/base $(TOP_1V2_BUILD)/synth
	$(MAKE) --no-print-directory $(TOP_1V2_ARGS) BUILD=$(TOP_1V2_LAYOUT) HOLD_NEEDS_OUT=$(TOP_1V2_TRIM)/needs \
	  HOLD_NEEDS_CORNERS='slow typical fast' HOLD_NEEDS_REMOVABLE=$(TOP_1V2_TRIM)/removable.txt hold-needs
	cp -p $(TOP_1V2_LAYOUT)/synth/* $(TOP_1V2_BUILD)/synth/
	cp -p $(TOP_1V2_LAYOUT)/reports/asap7/link_top/base/* $(TOP_1V2_BUILD)/reports/asap7/link_top/base/
	cp $(TOP_1V2_LAYOUT_RESULTS)/6_final.odb $(TOP_1V2_RESULTS)/6_trim_start.odb
	cp -p $(TOP_1V2_LAYOUT_RESULTS)/1_2_yosys.v $(TOP_1V2_LAYOUT_RESULTS)/1_2_yosys.sdc $(TOP_1V2_RESULTS)/
	cp $(TOP_1V2_LAYOUT_RESULTS)/6_final.sdc $(TOP_1V2_RESULTS)/6_1_fill.sdc
	$(TOP_1V2_MAKE) top-1v2-trim-stages

top-1v2-trim-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_hold_trim.tcl RUN_LOG_NAME_STEM=6_trim \
	  TRIM_LIST=$(TOP_1V2_TRIM)/removable.txt TRIM_REPORT=$(TOP_1V2_TRIM)/trim.txt
	$(ORFS) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds

# Ends short of hold in every mode at SS, TT and FF, each timed in a
# session of its own with the constraints read on the extracted wires, as
# sign-off times them
# The margin covers what the router's extraction and timing leave to
# sign-off's: on a trial layout an APB input in the shift mode at FF had
# 3.3 ps here and -3.0 ps in sign-off
HOLD_ENDS_MARGIN ?= 10
# The pads aim at that margin, and the layout must then keep more than the
# gap at every end; a pad moves other ends by up to a picosecond
HOLD_ENDS_CHECK_MARGIN ?= 7
# Pad only the ends under the check's margin and that picosecond, since an
# end above them passes the check without a pad
HOLD_ENDS_PAD_BELOW ?= 8
# Each run also lists the ends under this much setup slack, so that the
# pads see an end's setup at SS where only its hold at FF is short
HOLD_ENDS_SETUP_BOUND ?= 400
HOLD_ENDS_OUT     = $(TOP_1V2_TRIM)/ends_$(HOLD_ENDS_ROUND)
HOLD_ENDS_MODES   = func shift
HOLD_ENDS_CORNERS = SS TT FF
hold_ends_libs = $(call check_cells,$(1)) $(CHECK_MACRO_LIBS) \
  $(abspath $(TOP_PARTITION))/views/port_link_$(shell echo $(1) | tr A-Z a-z).lib
hold_ends_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_ends.tcl RUN_LOG_NAME_STEM=hold_ends_$(1) NUM_CORES=2 \
  HOLD_ENDS_DB=$(abspath $(RESULTS))/6_final.odb HOLD_ENDS_SPEF=$(HOLD_ENDS_OUT)/routed.spef \
  HOLD_ENDS_MARGIN=$(HOLD_ENDS_MARGIN) HOLD_ENDS_SETUP_BOUND=$(HOLD_ENDS_SETUP_BOUND) HOLD_ENDS_SCENE=$(1) HOLD_ENDS_OUT=$(HOLD_ENDS_OUT)/$(1).tsv $(2) \
  > $(HOLD_ENDS_OUT)/$(1).log 2>&1

.PHONY: hold-ends
hold-ends:
	@rm -rf $(HOLD_ENDS_OUT)
	@mkdir -p $(HOLD_ENDS_OUT)
	@status=0; jobs=""; \
	$(call hold_ends_run,extract,HOLD_ENDS_STEP=extract HOLD_ENDS_SDC= HOLD_ENDS_LIBS=) || \
	  { cat $(HOLD_ENDS_OUT)/extract.log | tail -n 5; exit 1; }; \
	$(foreach mode,$(HOLD_ENDS_MODES),$(foreach corner,$(HOLD_ENDS_CORNERS),\
	  $(call hold_ends_run,$(mode)_$(corner),HOLD_ENDS_STEP=time HOLD_ENDS_SDC=$(abspath constraints/link_top.$(mode).sdc) \
	    HOLD_ENDS_LIBS='$(call hold_ends_libs,$(corner))') & jobs="$$jobs $$!"; )) \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^hold_ends:" $(HOLD_ENDS_OUT)/*_*.log; \
	if [ $$status -ne 0 ]; then echo "hold_ends: FAIL timing, see the logs in $(HOLD_ENDS_OUT)"; exit 1; fi; \
	python3 scripts/hold_ends.py --margin $(HOLD_ENDS_MARGIN) --out $(HOLD_ENDS_OUT)/ends.txt \
	  $(if $(HOLD_ENDS_EXPECT_NONE),--expect-none) $(if $(HOLD_ENDS_PADS),--pad-below $(HOLD_ENDS_PAD_BELOW)) \
	  --tables $(foreach mode,$(HOLD_ENDS_MODES),$(foreach corner,$(HOLD_ENDS_CORNERS),$(HOLD_ENDS_OUT)/$(mode)_$(corner).tsv))

# Pads before the ends that the trimmed top leaves short of hold, routed in
# a stage of their own, then every end timed again. A pad of plain buffers,
# taken where setup at SS is short, gives less than its delay at some ends,
# so a second round pads what the first left short, and the third checks
top-1v2-pads:
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=1 HOLD_ENDS_PADS=1 hold-ends
	$(MAKE) --no-print-directory top-1v2-pad-round PAD_ROUND=1
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=2 HOLD_ENDS_PADS=1 hold-ends
	$(MAKE) --no-print-directory top-1v2-pad-round PAD_ROUND=2
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=3 HOLD_ENDS_MARGIN=$(HOLD_ENDS_CHECK_MARGIN) HOLD_ENDS_EXPECT_NONE=1 hold-ends

.PHONY: top-1v2-pad-round
top-1v2-pad-round:
	@if [ -s $(TOP_1V2_TRIM)/ends_$(PAD_ROUND)/ends.txt ]; then \
	  cp $(TOP_1V2_RESULTS)/6_final.odb $(TOP_1V2_RESULTS)/6_pad_start.odb && \
	  cp $(TOP_1V2_RESULTS)/6_final.sdc $(TOP_1V2_RESULTS)/6_1_fill.sdc && \
	  $(TOP_1V2_MAKE) PAD_ROUND=$(PAD_ROUND) top-1v2-pad-stages || exit 1; \
	fi

top-1v2-pad-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_hold_pad_stage.tcl RUN_LOG_NAME_STEM=6_pads_$(PAD_ROUND) \
	  PAD_LIST=$(TOP_1V2_TRIM)/ends_$(PAD_ROUND)/ends.txt PAD_REPORT=$(TOP_1V2_TRIM)/pads_$(PAD_ROUND).txt
	$(ORFS) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds

# The last setup misses at SS, where an end short of hold at FF has too
# little setup for any pad, mended by threshold swaps on the routed top,
# then every end's hold timed again
ECO_SETUP_MARGIN ?= 10
top-1v2-eco:
	cp $(TOP_1V2_RESULTS)/6_final.odb $(TOP_1V2_RESULTS)/6_eco_start.odb
	cp $(TOP_1V2_RESULTS)/6_final.sdc $(TOP_1V2_RESULTS)/6_1_fill.sdc
	$(TOP_1V2_MAKE) top-1v2-eco-stages
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=4 HOLD_ENDS_MARGIN=$(HOLD_ENDS_CHECK_MARGIN) HOLD_ENDS_EXPECT_NONE=1 hold-ends

top-1v2-eco-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_setup_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SDC=$(abspath constraints/link_top.func.sdc) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(ORFS) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds

# Leaf clock nets with a register clock pin near the slew limit at TT,
# mended on the routed top by moving their buffer to the middle of the
# sinks in a larger cell. The move shifts the clock at those sinks, so the
# ends that it leaves short of hold get pads, and every end is timed again.
CLOCK_ECO_SLEW ?= 55
CLOCK_ECO_CELL ?= BUFx16f_ASAP7_75t_SL
top-1v2-clock:
	cp $(TOP_1V2_RESULTS)/6_final.odb $(TOP_1V2_RESULTS)/6_clock_start.odb
	cp $(TOP_1V2_RESULTS)/6_final.sdc $(TOP_1V2_RESULTS)/6_1_fill.sdc
	$(TOP_1V2_MAKE) top-1v2-clock-stages
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=5 HOLD_ENDS_PADS=1 hold-ends
	$(MAKE) --no-print-directory top-1v2-pad-round PAD_ROUND=5
	$(TOP_1V2_MAKE) HOLD_ENDS_ROUND=6 HOLD_ENDS_MARGIN=$(HOLD_ENDS_CHECK_MARGIN) HOLD_ENDS_EXPECT_NONE=1 hold-ends

top-1v2-clock-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_clock_eco.tcl RUN_LOG_NAME_STEM=6_clock \
	  CLOCK_ECO_SDC=$(abspath constraints/link_top.func.sdc) CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW) \
	  CLOCK_ECO_CELL=$(CLOCK_ECO_CELL) CLOCK_ECO_LIBS='$(call hold_ends_libs,TT)'
	$(ORFS) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds

# The hold strings of the finished top, timed again
top-1v2-needs:
	$(TOP_1V2_MAKE) HOLD_NEEDS_CORNERS='slow typical fast' hold-needs

# Hand-off views of the release, written and read back, with the sign-off
# reports of make signoff; they land in build/handoff
.PHONY: handoff-release
handoff-release:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE_link_top=build/link_top_1v2 \
	  HANDOFF_REPORT_port_link=build/signoff/$(SIGNOFF_PARTITION)/report.json \
	  HANDOFF_REPORT_link_top=build/signoff/$(SIGNOFF_TOP)/report.json

# Pictures of the routed top, with and without its wires
# (generated into runs/ by this target)
TOP_IMAGE ?= runs/$(SIGNOFF_TOP)
.PHONY: top-1v2-image
top-1v2-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_1V2_RESULTS)/6_final.def LAYOUT_IMAGE=$(TOP_IMAGE)_routed.png \
	LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_link_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(TOP_PARTITION))/views/port_link.lef' \
	  $(VIEWER) -exit -no_init flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_1V2_RESULTS)/6_final.def LAYOUT_IMAGE=$(TOP_IMAGE)_blocks.png LAYOUT_BLOCKS=1 \
	LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_link_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(TOP_PARTITION))/views/port_link.lef' \
	  $(VIEWER) -exit -no_init flow/layout_image.tcl

# Buffers and delay cells of release 1.2's top by step and group: the
# layout's stage databases, with the trimmed and padded top as the last
TOP_1V2_STAGES = build/link_top_1v2_stages
.PHONY: top-1v2-buffer-causes
top-1v2-buffer-causes:
	@rm -rf $(TOP_1V2_STAGES)
	@mkdir -p $(TOP_1V2_STAGES)/results/asap7/link_top/base
	for database in $(filter-out %/6_final.odb,$(wildcard $(abspath $(TOP_1V2_LAYOUT_RESULTS))/*.odb)) \
	  $(abspath $(TOP_1V2_RESULTS))/6_final.odb; do \
	  ln -s $$database $(TOP_1V2_STAGES)/results/asap7/link_top/base/; \
	done
	ln -s $(abspath $(TOP_1V2_LAYOUT))/synth $(TOP_1V2_STAGES)/synth
	$(MAKE) --no-print-directory $(TOP_1V2_ARGS) BUILD=$(TOP_1V2_STAGES) buffer-causes
