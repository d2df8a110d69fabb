# Scan shift, unknown outputs after reset, flat timing and clock trees

CHECKS_WORK       = build/checks
CHECK_BUILD      ?= $(BUILD)
CHECK_RESULTS     = $(CHECK_BUILD)/results/asap7/$(LEVEL)/base
CHECK_NETLIST    ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF       ?= $(CHECK_RESULTS)/6_final.spef
CHECK_CHAINS     ?= $(CHECK_BUILD)/reports/asap7/$(LEVEL)/base/scan_chains.txt
PARTITION_BUILD  ?= build/port_link
PARTITION_RESULTS = $(PARTITION_BUILD)/results/asap7/port_link/base
PARTITION_CHAINS  = $(PARTITION_BUILD)/reports/asap7/port_link/base/scan_chains.txt
TOP_BUILD        ?= build/link_top
TOP_RESULTS       = $(TOP_BUILD)/results/asap7/link_top/base
CHECK_STA        ?= sta -no_init -no_splash -exit -threads 2

# Standard cells of every threshold voltage at one corner, and the macros' only views
check_cells = $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
CHECK_MACRO_LIBS  = $(foreach macro,$(MACROS_link_top),$(LIB_DIR)/$(macro).lib)
CHECK_MODELS      = $(sort $(wildcard rtl/macros/*.v))

.PHONY: scan-shift xcheck flat-timing clock-tree clock-path lock-loop skp-envelope

# Shift through every chain of the routed netlist; the top's chains run through the partitions
scan-shift:
	@mkdir -p $(CHECKS_WORK)/scan_shift
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(CHECK_NETLIST) --report $(CHECK_CHAINS) \
	  $(if $(BLACKBOXES),--partition-netlist $(PARTITION_RESULTS)/6_final.v --partition-report $(PARTITION_CHAINS)) \
	  --libraries $(call check_cells,SS) $(if $(BLACKBOXES),--models $(CHECK_MODELS)) --simulator '$(CHECK_SIMULATOR)' \
	  --out $(CHECKS_WORK)/scan_shift/$(LEVEL) 2>&1 | tee $(CHECKS_WORK)/scan_shift/$(LEVEL).log

# Netlist of the placed layout, for a shift before routing
CHECK_PLACED_DEF ?= $(BUILD)/placed.def
$(CHECKS_WORK)/$(LEVEL)_placed.v: $(CHECK_PLACED_DEF)
	@mkdir -p $(CHECKS_WORK)
	CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(BLACKBOXES),$(PARTITION_LEF))' \
	CHECK_DEF=$< CHECK_PLACED_NETLIST=$@ openroad -no_init -exit scripts/scan_shift.tcl

# Four states after reset, on the RTL (XCHECK_FROM=rtl), synthesis (synth) or the routed netlist (final);
# XCHECK_BENCH= leaves out the traffic run
XCHECK_FROM          ?= rtl
xcheck_sources_rtl    = $(sort $(RTL_port_link) $(RTL_$(LEVEL)))
xcheck_sources_synth  = $(NETLIST) $(if $(BLACKBOXES),build/port_link/synth/port_link.v)
xcheck_sources_final  = $(CHECK_NETLIST) $(if $(BLACKBOXES),$(PARTITION_RESULTS)/6_final.v)
XCHECK_SOURCES       ?= $(xcheck_sources_$(XCHECK_FROM))
XCHECK_PORTS         ?= $(if $(filter rtl,$(XCHECK_FROM)),rtl/$(LEVEL)/$(LEVEL).v,$(firstword $(XCHECK_SOURCES)))
XCHECK_NAME          ?= $(LEVEL)_$(XCHECK_FROM)

# The top is also run under its bench through a few packets each way
XCHECK_BENCH_link_top    = $(shell cat tb/link_top_tb.f)
XCHECK_TRAFFIC_link_top  = +test=traffic +seed=1 +period_ns=1
XCHECK_BENCH            ?= $(XCHECK_BENCH_$(LEVEL))

xcheck:
	@mkdir -p $(CHECKS_WORK)/xcheck
	python3 scripts/xcheck.py --level $(LEVEL) --ports $(XCHECK_PORTS) \
	  --sources $(XCHECK_SOURCES) $(if $(BLACKBOXES),$(CHECK_MODELS)) \
	  --libraries $(call check_cells,SS) --simulator '$(CHECK_SIMULATOR)' \
	  $(if $(XCHECK_BENCH),--bench $(XCHECK_BENCH) --bench-top $(LEVEL)_tb --plusargs '$(XCHECK_TRAFFIC_$(LEVEL))') \
	  --out $(CHECKS_WORK)/xcheck/$(XCHECK_NAME) 2>&1 | tee $(CHECKS_WORK)/xcheck/$(XCHECK_NAME).log

# The top with every partition copy flat, at SS and FF; the partition alone, marked
# incomplete, until the top has a netlist and parasitics
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF    ?= $(TOP_RESULTS)/6_final.spef
FLAT_TOP_WIRES   ?= extracted

# The top's netlist and wires estimated from a copy of a stage before routing, for example
# make flat-timing FLAT_STAGE=4_cts TOP_BUILD=...; the run then reads as an estimate
FLAT_STAGE ?=
ifneq ($(FLAT_STAGE),)
FLAT_TOP_NETLIST  = $(CHECKS_WORK)/flat_timing/link_top_$(FLAT_STAGE).v
FLAT_TOP_SPEF     = $(CHECKS_WORK)/flat_timing/link_top_$(FLAT_STAGE).spef
FLAT_TOP_WIRES    = estimated from the placement of $(FLAT_STAGE)
flat-timing: $(FLAT_TOP_SPEF)

$(FLAT_TOP_SPEF): $(TOP_RESULTS)/$(FLAT_STAGE).odb
	@mkdir -p $(CHECKS_WORK)/flat_timing
	cp $< $(CHECKS_WORK)/flat_timing/link_top_$(FLAT_STAGE).odb
	FLAT_ESTIMATE_DB=$(CHECKS_WORK)/flat_timing/link_top_$(FLAT_STAGE).odb FLAT_RC=flow/stage_timing.tcl \
	FLAT_LIBS="$(call check_cells,SS) $(CHECK_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_TOP_SPEF=$@ FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  $(PNR) -no_init -exit -threads 2 scripts/flat_timing.tcl
endif

flat_run = FLAT_CORNER=$(1) FLAT_LIBS="$(call check_cells,$(1)) $(CHECK_MACRO_LIBS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_WIRES='$(FLAT_TOP_WIRES)' \
  FLAT_PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef \
  FLAT_SDC=constraints/link_top.func.sdc FLAT_PARTITION_SDC=constraints/port_link.func.sdc \
  FLAT_REPORT=$(CHECKS_WORK)/flat_timing/boundary_$(1).txt \
    $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_WORK)/flat_timing/$(1).log

flat-timing:
	@mkdir -p $(CHECKS_WORK)/flat_timing
	@status=0; \
	$(call flat_run,SS) || status=$$?; \
	$(call flat_run,FF) || status=$$?; \
	exit $$status

# Insertion and skew of each clock at SS from the routed netlist and its parasitics; other
# wires (CHECK_WIRES) make the run an estimate
CHECK_WIRES ?= extracted

clock-tree:
	@mkdir -p $(CHECKS_WORK)/clock_tree
	CLOCK_LEVEL=$(LEVEL) CLOCK_LIBS="$(call check_cells,SS) $(if $(BLACKBOXES),$(CHECK_MACRO_LIBS))" \
	CLOCK_NETLISTS="$(CHECK_NETLIST) $(if $(BLACKBOXES),$(PARTITION_RESULTS)/6_final.v)" \
	CLOCK_SPEF=$(CHECK_SPEF) CLOCK_PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef CLOCK_SDC=$(SDC) \
	CLOCK_WIRES='$(CHECK_WIRES)' \
	  $(CHECK_STA) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_WORK)/clock_tree/$(LEVEL).log

# Routed core clock path from the top's pin to each partition's pin, cells
# and wire by layer; it fails where the path holds more than buffers
CLOCK_PATH_SINKS = $(foreach port,0 1 2 3 4 5 6 7,u_port$(port)/core_clk)

clock-path:
	@mkdir -p $(CHECKS_WORK)/clock_path
	python3 scripts/clock_path.py --netlist $(TOP_RESULTS)/6_final.v --def $(TOP_RESULTS)/6_final.def \
	  --sinks $(CLOCK_PATH_SINKS) 2>&1 | tee $(CHECKS_WORK)/clock_path/link_top.log

# Setup slack at SS of the framer's lock loop and of its entry and exit
# legs, by register group, on the routed partition
lock-loop:
	@mkdir -p $(CHECKS_WORK)/lock_loop
	LOOP_LIBS="$(call check_cells,SS)" LOOP_NETLIST=$(PARTITION_RESULTS)/6_final.v \
	LOOP_SPEF=$(PARTITION_RESULTS)/6_final.spef LOOP_SDC=constraints/port_link.func.sdc \
	  $(CHECK_STA) scripts/lock_loop.tcl 2>&1 | tee $(CHECKS_WORK)/lock_loop/port_link.log

# Receive tolerance at ELASTIC_DEPTH SKP_DEPTH: the receive path (lane
# receivers, elastic buffers, SKP control, deskew) in its own harness, each
# lane's valid low only in its own runs and lane 1 starting the skew in
# valid cycles after lane 0. Lane 1's runs go at every cycle of the period
# after lane 0's (SKP_LANE1_STEPS=N: every 1/N) and lane 0's at
# SKP_LANE0_COUNT phases, at +300 and -300 ppm. The skews of a run length
# go upward from SKP_FROM, or from 0, until one fails. SKP_EXPECT lists
# run:skew pairs that must pass at every offset and phase, the depth-16 row
# of Design plan, Elastic depth. SKP_BENCH=1 runs the partition bench
# instead.
SKP_EXPECT       ?= 1:10,2:9,4:7,6:5,8:3,10:1
SKP_DEPTH        ?= 16
SKP_RUNS         ?= 1,2,4,6,8,10
SKP_SKEWS        ?= 0,1,2,3,4,5,6,7,8,9,10,11,12
SKP_FROM         ?=
SKP_LANE1_STEPS  ?= 0
SKP_LANE0_COUNT  ?= 4
SKP_RUN_US       ?= 40
SKP_JOBS         ?= 4
SKP_BENCH        ?=
SKP_HARNESS       = rtl/port_link/lane_receiver.v rtl/port_link/scrambler_lfsr.v rtl/port_link/elastic_buffer.v \
                    rtl/port_link/skp_control.v rtl/port_link/rx_deskew_bond.v rtl/common/sync_bit.v \
                    scripts/skp_envelope_tb.sv
skp_sources       = $(if $(SKP_BENCH),$(RTL_port_link) $(shell cat tb/port_link_tb.f) --top port_link_tb \
                      --libraries $(call check_cells,SS),$(SKP_HARNESS) --top skp_envelope_tb --harness)
skp-envelope:
	@mkdir -p $(CHECKS_WORK)/skp_envelope_$(SKP_DEPTH)
	python3 scripts/skp_envelope.py --sources $(skp_sources) --simulator '$(CHECK_SIMULATOR)' \
	  --depth $(SKP_DEPTH) --clusters $(SKP_RUNS) --skews $(SKP_SKEWS) --lane1-steps $(SKP_LANE1_STEPS) \
	  --lane0-count $(SKP_LANE0_COUNT) --run-us $(SKP_RUN_US) --from '$(SKP_FROM)' --stop-above --jobs $(SKP_JOBS) --expect '$(SKP_EXPECT)' \
	  --out $(CHECKS_WORK)/skp_envelope_$(SKP_DEPTH) 2>&1 | tee $(CHECKS_WORK)/skp_envelope_$(SKP_DEPTH).log

# Each level's bench with the white-box checkers bound by module name, which
# the sign-off bench never compiles; PROBE_RUNS limits the runs by name
PROBES_WORK      ?= build/probes
PROBES_port_link  = tb/port_link_probes.sv
PROBES_link_top   = tb/port_link_probes.sv tb/link_top_probes.sv
PROBES_BOUND_port_link = 5
PROBES_BOUND_link_top  = 65
MUTANT_CASES     ?= tests/cases/mutants
PROBE_RUNS       ?=
PROBE_JOBS       ?= 2
probe_args = --design designs/$(LEVEL).json --runs tests/cases/$(LEVEL)_tb.runs --probes $(PROBES_$(LEVEL)) \
  --libraries $(call check_cells,SS) --simulator '$(CHECK_SIMULATOR)' --jobs $(PROBE_JOBS) --expect-bound $(PROBES_BOUND_$(LEVEL)) \
  $(if $(PROBE_RUNS),--only $(PROBE_RUNS))

.PHONY: bench-probes probe-mutants
bench-probes:
	@mkdir -p $(PROBES_WORK)
	python3 scripts/bench_probes.py $(probe_args) --out $(PROBES_WORK)/$(LEVEL) 2>&1 | tee $(PROBES_WORK)/$(LEVEL).log

# Every hand-written mutant of the level must make the checker bench fail
probe-mutants:
	@mkdir -p $(PROBES_WORK)
	python3 scripts/probe_mutants.py --level $(LEVEL) --cases $(MUTANT_CASES) $(probe_args) \
	  --out $(PROBES_WORK)/mutants_$(LEVEL) 2>&1 | tee $(PROBES_WORK)/mutants_$(LEVEL).log

# Four states from unknown state through the first packets each way, in the partition's own
# bench, on its RTL (XCHECK_FROM=rtl), synthesis (synth) or routed netlist (final)
.PHONY: xcheck-traffic
xcheck-traffic:
	@test "$(LEVEL)" = port_link || { echo "xcheck-traffic: FAIL the bench is the partition's, LEVEL=port_link"; exit 1; }
	@mkdir -p $(CHECKS_WORK)/xcheck_traffic
	python3 scripts/xcheck_traffic.py --sources $(XCHECK_SOURCES) --bench $(shell cat tb/port_link_tb.f) \
	  --libraries $(call check_cells,SS) --simulator '$(CHECK_SIMULATOR)' \
	  --out $(CHECKS_WORK)/xcheck_traffic/$(XCHECK_NAME) 2>&1 | tee $(CHECKS_WORK)/xcheck_traffic/$(XCHECK_NAME).log
