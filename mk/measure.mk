# Measurements of the targets that sign-off does not judge

MEASURE_OUT     = build/measure/$(LEVEL)
MEASURE_DEF    ?= $(BUILD)/placed.def
MEASURE_VIEWER ?= openroad -no_init -exit -threads 2
MEASURE_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(BLACKBOXES),$(PARTITION_LEF))
MEASURE_LIBS    = $(foreach vt,RVT LVT SLVT,\
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MEASURE_CELLS   = $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
MEASURE_RTL     = $(sort $(RTL_port_link) $(RTL_link_top) $(wildcard rtl/macros/*.v))
PARTITION_POWER = build/measure/port_link/power/figures.json
MEASURE_REVISION ?=
# Start the activity run from zeros, as the sign-off's power run does. From
# random register values the retry staging's assertion, which only the
# reset arms, fires in the first cycle, before the core reset reaches it.
MEASURE_INITIAL  ?= 0
MEASURE_ESTIMATE ?=

.PHONY: power-ratio vt-share utilization hold-buffers

# Idle against full-load power at the slow corner, from the bench's windows
power-ratio:
	@mkdir -p $(MEASURE_OUT)/power
	@python3 scripts/power_ratio.py --level $(LEVEL) --def $(MEASURE_DEF) --sdc $(SDC) \
	  --lefs $(MEASURE_LEFS) --libs $(MEASURE_LIBS) \
	  --rtl $(MEASURE_RTL) \
	  --bench $$(cat tb/$(LEVEL)_tb.f) --bench-top $(LEVEL)_tb --scope TOP.$(LEVEL)_tb.dut \
	  $(if $(BLACKBOXES),--trace-off '$(LEVEL)_tb.dut.u_port*') \
	  --cell-models scripts/power_ratio.v --cell-libraries $(MEASURE_CELLS) --harness scripts/power_ratio.cpp \
	  --power-script scripts/power_ratio.tcl --platform $(PLATFORM_DIR) --rc flow/stage_timing.tcl \
	  $(if $(MEASURE_REVISION),--revision $(MEASURE_REVISION)) --initial $(MEASURE_INITIAL) \
	  $(if $(MEASURE_ESTIMATE),--allow-failing-bench) \
	  $(if $(BLACKBOXES),--partition-result $(PARTITION_POWER)) --out $(MEASURE_OUT)/power

# Share of each threshold voltage among the cells
vt-share:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LEVEL=$(LEVEL) \
	MEASURE_COUNTS=$(MEASURE_OUT)/vt_counts.txt MEASURE_PARTITION_COUNTS=build/measure/port_link/vt_counts.txt \
	  $(MEASURE_VIEWER) scripts/vt_share.tcl 2>&1 | tee $(MEASURE_OUT)/vt_share.log | grep -v '^\[INFO'

# Standard-cell utilization of the core
utilization:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LEVEL=$(LEVEL) \
	  $(MEASURE_VIEWER) scripts/utilization.tcl 2>&1 | tee $(MEASURE_OUT)/utilization.log | grep -v '^\[INFO'

# Hold-buffer area against the standard-cell area
hold-buffers:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LEVEL=$(LEVEL) \
	  $(MEASURE_VIEWER) scripts/hold_buffers.tcl 2>&1 | tee $(MEASURE_OUT)/hold_buffers.log | grep -v '^\[INFO'
