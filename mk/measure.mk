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
# A release's own bounds below the limits, where it sets them
MEASURE_HOLD_TARGET     ?=
POWER_MAX_FULL_MW       ?=
POWER_MAX_IDLE_MW       ?=
POWER_MAX_IDLE_LEAKAGE_MW ?=

.PHONY: power-ratio vt-share utilization hold-buffers hold-needs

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
	  $(if $(BLACKBOXES),--partition-result $(PARTITION_POWER)) --out $(MEASURE_OUT)/power \
	  $(if $(POWER_MAX_FULL_MW),--max-full-mw $(POWER_MAX_FULL_MW)) $(if $(POWER_MAX_IDLE_MW),--max-idle-mw $(POWER_MAX_IDLE_MW)) \
	  $(if $(POWER_MAX_IDLE_LEAKAGE_MW),--max-idle-leakage-mw $(POWER_MAX_IDLE_LEAKAGE_MW))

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
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS='$(MEASURE_LEFS)' MEASURE_LEVEL=$(LEVEL) MEASURE_HOLD_TARGET=$(MEASURE_HOLD_TARGET) \
	  $(MEASURE_VIEWER) scripts/hold_buffers.tcl 2>&1 | tee $(MEASURE_OUT)/hold_buffers.log | grep -v '^\[INFO'

# Hold cells by the end of their strings: pins of partitions and memories
# by name, ports and standard cells
.PHONY: hold-sinks
hold-sinks:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_DEF=$(MEASURE_DEF) MEASURE_LEFS='$(MEASURE_LEFS)' \
	  $(MEASURE_VIEWER) scripts/hold_sinks.tcl 2>&1 | tee $(MEASURE_OUT)/hold_sinks.log | grep -v '^\[INFO'

# Hold need of each string of hold cells on the routed layout, in every mode
# at SS and FF, each in a router session of its own with the parasitics that
# it extracts for the corner. HOLD_NEEDS_RESULTS names another routed build.
HOLD_NEEDS_RESULTS ?= $(RESULTS)
HOLD_NEEDS_OUT     ?= $(abspath $(MEASURE_OUT))/hold_needs
HOLD_NEEDS_MARGIN  ?= 5
HOLD_NEEDS_THREADS ?= 2
HOLD_NEEDS_REMOVABLE ?=
HOLD_NEEDS_CORNERS ?= slow fast
HOLD_NEEDS_MODES   ?= $(abspath $(MODE_SDCS))
HOLD_NEEDS_VIEW_slow = SS
HOLD_NEEDS_VIEW_fast = FF
HOLD_NEEDS_VIEW_typical = TT
# The platform's extraction rules hold a single model, which both corners take
HOLD_NEEDS_RC_MODEL_slow ?= 0
HOLD_NEEDS_RC_MODEL_fast ?= 0
HOLD_NEEDS_RC_MODEL_typical ?= 0
HOLD_NEEDS_PARTITION_LIB_slow = $(if $(BLACKBOXES),$(abspath $(dir $(PARTITION_LEF)))/port_link_ss.lib)
HOLD_NEEDS_PARTITION_LIB_fast = $(if $(BLACKBOXES),$(abspath $(dir $(PARTITION_LEF)))/port_link_ff.lib)
HOLD_NEEDS_PARTITION_LIB_typical = $(if $(BLACKBOXES),$(abspath $(dir $(PARTITION_LEF)))/port_link_tt.lib)
# The flow loads no typical corner, so its libraries are named here
HOLD_NEEDS_TYPICAL_LIBS = $(call check_cells,TT) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) \
  $(HOLD_NEEDS_PARTITION_LIB_typical)

hold_needs_mode = $(subst $(LEVEL).,,$(basename $(notdir $(1))))
hold_needs_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_needs.tcl RUN_LOG_NAME_STEM=hold_needs_$(1) \
  NUM_CORES=$(HOLD_NEEDS_THREADS) HOLD_NEEDS_DB=$(abspath $(HOLD_NEEDS_RESULTS))/6_final.odb \
  HOLD_NEEDS_CORNER=$(2) HOLD_NEEDS_SPEF=$(HOLD_NEEDS_OUT)/$(LEVEL)_$(2).spef $(3) > $(HOLD_NEEDS_OUT)/$(1).log 2>&1
hold_needs_extract = $(call hold_needs_run,extract_$(1),$(1),HOLD_NEEDS_STEP=extract \
  HOLD_NEEDS_RC_MODEL=$(HOLD_NEEDS_RC_MODEL_$(1)))
hold_needs_time = $(call hold_needs_run,$(call hold_needs_mode,$(2))_$(1),$(1),HOLD_NEEDS_STEP=time \
  HOLD_NEEDS_SDC=$(2) HOLD_NEEDS_VIEW=$(HOLD_NEEDS_VIEW_$(1)) \
  HOLD_NEEDS_PARTITION_LIB=$(HOLD_NEEDS_PARTITION_LIB_$(1)) TYPICAL_LIB_FILES='$(HOLD_NEEDS_TYPICAL_LIBS)' \
  HOLD_NEEDS_TABLE=$(HOLD_NEEDS_OUT)/$(call hold_needs_mode,$(2))_$(1).tsv)
hold_needs_scenes = $(foreach corner,$(HOLD_NEEDS_CORNERS),$(foreach sdc,$(HOLD_NEEDS_MODES),\
  $(call hold_needs_mode,$(sdc))_$(corner)))

hold-needs:
	@rm -rf $(HOLD_NEEDS_OUT)
	@mkdir -p $(HOLD_NEEDS_OUT)
	@status=0; begin=$$(date +%s); jobs=""; \
	echo "hold_needs: extracting $(HOLD_NEEDS_CORNERS) from $(abspath $(HOLD_NEEDS_RESULTS))/6_final.odb"; \
	$(foreach corner,$(HOLD_NEEDS_CORNERS),$(call hold_needs_extract,$(corner)) & jobs="$$jobs $$!"; ) \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^hold_needs:" $(HOLD_NEEDS_OUT)/extract_*.log; \
	if [ $$status -ne 0 ]; then echo "hold_needs: FAIL extraction, see $(HOLD_NEEDS_OUT)/extract_*.log"; exit 1; fi; \
	jobs=""; \
	$(foreach corner,$(HOLD_NEEDS_CORNERS),$(foreach sdc,$(HOLD_NEEDS_MODES),\
	  $(call hold_needs_time,$(corner),$(sdc)) & jobs="$$jobs $$!"; )) \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^hold_needs:" $(foreach scene,$(hold_needs_scenes),$(HOLD_NEEDS_OUT)/$(scene).log); \
	if [ $$status -ne 0 ]; then echo "hold_needs: FAIL timing, see the logs in $(HOLD_NEEDS_OUT)"; exit 1; fi; \
	python3 scripts/hold_needs.py --level $(LEVEL) --margin $(HOLD_NEEDS_MARGIN) --out $(HOLD_NEEDS_OUT)/strings.tsv \
	  $(if $(HOLD_NEEDS_REMOVABLE),--removable $(HOLD_NEEDS_REMOVABLE)) \
	  --tables $(foreach scene,$(hold_needs_scenes),$(HOLD_NEEDS_OUT)/$(scene).tsv) 2>&1 \
	  | tee $(HOLD_NEEDS_OUT)/hold_needs.log || exit 1; \
	echo "hold_needs: $$(($$(date +%s) - begin)) s"

# Buffers, paired inverters and delay cells of a routed build, by the step
# that put them in and the nets that they drive
.PHONY: buffer-causes
BUFFER_CAUSES_STAGES  = 1_synth 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
                        3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final
BUFFER_CAUSES_THREADS ?= 4
# The wire values that the repair steps estimate with, after the platform's
BUFFER_CAUSES_ESTIMATE ?= flow/stage_timing.tcl
BUFFER_CAUSES_NAME    = buffer_causes$(if $(filter build/$(LEVEL),$(BUILD)),,_$(notdir $(BUILD)))
BUFFER_CAUSES_TABLES  = $(abspath $(MEASURE_OUT))/$(BUFFER_CAUSES_NAME)

buffer-causes:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(MEASURE_OUT)/$(BUFFER_CAUSES_NAME).txt $(BUFFER_CAUSES_TABLES)_cells.tsv $(BUFFER_CAUSES_TABLES)_nets.tsv
	@begin=$$(date +%s); \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/buffer_causes.tcl RUN_LOG_NAME_STEM=buffer_causes \
	  NUM_CORES=$(BUFFER_CAUSES_THREADS) BUFFER_STAGES='$(BUFFER_CAUSES_STAGES)' \
	  BUFFER_CELLS=$(BUFFER_CAUSES_TABLES)_cells.tsv BUFFER_NETS=$(BUFFER_CAUSES_TABLES)_nets.tsv \
	  | grep -E '^(buffer_causes:|Error|\[ERROR)' || exit 1; \
	python3 scripts/buffer_causes.py --design '$(LEVEL) from $(BUILD)' \
	  --cells $(BUFFER_CAUSES_TABLES)_cells.tsv --nets $(BUFFER_CAUSES_TABLES)_nets.tsv \
	  --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --rc $(PLATFORM_DIR)/setRC.tcl $(BUFFER_CAUSES_ESTIMATE) --out $(MEASURE_OUT)/$(BUFFER_CAUSES_NAME).txt || exit 1; \
	echo "buffer_causes: $$(($$(date +%s) - begin)) s"
