# Synthesis, place and route

SYNTHESIS    ?= gatesyn
PNR          ?= /usr/local/bin/laypnr
VIEWER       ?= openroad
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 6
SDC_HELPERS  ?= /opt/signoff

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
RESULTS       = $(abspath $(BUILD))/results/asap7/$(LEVEL)/base
REPORTS       = $(abspath $(BUILD))/reports/asap7/$(LEVEL)/base
LOGS          = $(abspath $(BUILD))/logs/asap7/$(LEVEL)/base
NETLIST       = $(BUILD)/synth/$(LEVEL).v
FLOW_CONFIG  ?= flow/$(LEVEL)/config.mk

# Cells barred from synthesis and placement: the platform's, and the flops without a scan twin
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Slow-corner libraries for synthesis, RVT ahead of LVT so that flops stay RVT, macros last
SYNTH_LIBS    = $(foreach vt,RVT LVT,\
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The stock flow on the router, from our netlist; -o keeps it from synthesizing again
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(PNR) \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(abspath $(SDC)) \
  MODE_SDC_FILE=$(abspath $(SDC)) \
  OTHER_MODE_SDC_FILES='$(abspath $(filter-out $(SDC),$(MODE_SDCS)))' \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  DONT_USE_CELLS='$(DONT_USE)' \
  PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
  CTS_ARGS='-buf_list $$(CTS_BUF_LIST) -root_buf $$(CTS_ROOT_BUF) -max_skew $$(CTS_MAX_SKEW) \
    -max_slew $$(CTS_MAX_SLEW) -repair_clock_nets' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place timing abstract place-def layout-image check-floorplan ci-place ci-check-placement flow-versions
.PHONY: cts grt route finish stage-report views routed-image

# Synthesis, with a fresh start for the layout when the netlist changes
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(BUILD)/synth $(RESULTS)
	SYNTH_TOP=$(LEVEL) SYNTH_RTL='$(RTL)' SYNTH_BLACKBOXES='$(BLACKBOXES)' SYNTH_KEEP='$(KEEP_MODULES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS='$(filter-out %_SL_1x_220121a.lef,$(CELL_LEFS))' \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_REPORTS=$(BUILD)/synth SYNTH_NETLIST=$(NETLIST).new \
	  $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD)/synth/synth.log | sed 's/^/$(LEVEL) /'
	mv $(NETLIST).new $@
	cp $@ $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Layout stages up to the GDS; FROM=stage restarts at that stage
floorplan place cts grt route finish: $(NETLIST) $(if $(BLACKBOXES),$(PARTITION_LEF))
	$(if $(FROM),$(ORFS) clean_$(FROM))
	$(ORFS) $@

# Setup slack by clock, failing paths and threshold voltage mix of the placed design
timing: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl TIMING_REPORT=$(abspath $(BUILD))/place_timing.txt \
	  RUN_LOG_NAME_STEM=timing_report
	@sed -n '1,/^$$/p' $(BUILD)/place_timing.txt

# Slack by corner, clock trees and hold buffers of a later stage, for example STAGE=4_cts
STAGE ?= 6_final
stage-report: $(RESULTS)/$(STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl REPORT_STAGE=$(STAGE) \
	  STAGE_REPORT=$(abspath $(BUILD))/$(STAGE)_report.txt RUN_LOG_NAME_STEM=stage_report_$(STAGE)
	@cat $(BUILD)/$(STAGE)_report.txt

# Placed database as DEF, for the early sign-off run and the picture
place-def: $(BUILD)/placed.def

$(BUILD)/placed.def: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export_def.tcl PLACED_DEF=$(abspath $@)

# Picture of the placed layout
layout-image: $(BUILD)/placed.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/placed.def LAYOUT_IMAGE=runs/$(LEVEL)_placed.png \
	LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(BLACKBOXES),$(abspath $(PARTITION_LEF)))' \
	  $(VIEWER) -exit -no_init flow/layout_image.tcl

# Picture of the routed layout
routed-image: $(RESULTS)/6_final.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_IMAGE=runs/$(LEVEL)_routed.png \
	LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(BLACKBOXES),$(abspath $(PARTITION_LEF)))' \
	  $(VIEWER) -exit -no_init flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_IMAGE=runs/$(LEVEL)_blocks.png LAYOUT_BLOCKS=1 \
	LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(BLACKBOXES),$(abspath $(PARTITION_LEF)))' \
	  $(VIEWER) -exit -no_init flow/layout_image.tcl

# Hand-off views of the routed partition: abstract, timing at each corner in a session of its own,
# layout and netlist
VIEWS    = $(BUILD)/views
VIEW_SDC = constraints/$(LEVEL).views.sdc
views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(VIEW_SDC)
	@mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  ABSTRACT_LEF=$(abspath $(VIEWS))/$(LEVEL).lef RUN_LOG_NAME_STEM=views_abstract
	for corner in ss tt ff; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEW_SDC)) \
	    VIEW_LIB=$(abspath $(VIEWS))/$(LEVEL)_$$corner.lib RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(LEVEL).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(LEVEL).v
	@ls -l $(VIEWS)

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(RESULTS)/3_place.odb CHECK_LEVEL=$(LEVEL) RUN_LOG_NAME_STEM=check_floorplan

# CI: the partition through placement, stopped by any constraint or placement fault in either mode
ci-place:
	$(MAKE) --no-print-directory LEVEL=port_link synth
	$(MAKE) --no-print-directory LEVEL=port_link ci-check-placement

ci-check-placement: $(RESULTS)/3_place.odb
	status=0; \
	for sdc in $(abspath $(MODE_SDCS)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placement.tcl CHECK_ODB=$(RESULTS)/3_place.odb \
	    CHECK_SDC=$$sdc RUN_LOG_NAME_STEM=check_placement_$$(basename $$sdc .sdc) || status=1; \
	done; \
	exit $$status

# Stage databases, made by the flow when missing or older than the netlist
$(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb: $(NETLIST) $(if $(BLACKBOXES),$(PARTITION_LEF))
	$(ORFS) $@

# Abstract of the partition's floorplan, outline and pins, for the top
abstract: $(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl ABSTRACT_STAGE=2_floorplan \
	  ABSTRACT_LEF=$(abspath $(BUILD))/$(LEVEL).lef RUN_LOG_NAME_STEM=abstract

# The routed partition's abstract from its views folder, else the floorplan's
$(PARTITION_LEF):
	$(if $(filter %/views/,$(dir $@)), \
	  $(MAKE) --no-print-directory LEVEL=port_link BUILD=$(patsubst %/views/,%,$(dir $@)) finish views, \
	  $(MAKE) --no-print-directory LEVEL=port_link BUILD=$(patsubst %/,%,$(dir $@)) abstract)

# Versions of the tools for tools/README.rst
flow-versions:
	@$(SYNTHESIS) --version
	@$(PNR) -version
	@poppy --version
	@eqcheck --version
