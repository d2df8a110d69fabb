# Hand-off views of both levels

HANDOFF          = build/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_OUT     ?= $(HANDOFF)/$(LEVEL)
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD ?= openroad -no_init -exit -threads 1
HANDOFF_STA     ?= sta -no_init -no_splash -exit -threads 2

# Routed builds that the views are written from, and the runs that made them
HANDOFF_SOURCE_port_link ?= build/port_link
HANDOFF_SOURCE_link_top  ?= build/link_top
HANDOFF_RUN_port_link    ?=
HANDOFF_RUN_link_top     ?=
HANDOFF_REPORT_port_link ?= build/signoff/port_link/report.json
HANDOFF_REPORT_link_top  ?= build/signoff/link_top/report.json
HANDOFF_ROUTED = $(HANDOFF_SOURCE_$(LEVEL))/results/asap7/$(LEVEL)/base
HANDOFF_STAGE  = $(HANDOFF_WORK)/$(LEVEL)/results/asap7/$(LEVEL)/base

# What the read-back holds each level to
HANDOFF_SUPPLY_LAYERS_port_link  = M6
HANDOFF_SUPPLY_LAYERS_link_top   = M8 M9
HANDOFF_BLOCKED_LAYERS_port_link = M1 M2 M3 M4 M5 M6
HANDOFF_BLOCKED_LAYERS_link_top  = M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_CLOCK_PINS_port_link     = core_clk pipe_rx0_clk pipe_rx1_clk pipe_tx_clk ref_clk scan_clk
HANDOFF_CLOCK_PINS_link_top      = core_clk apb_clk ref_clk pipe?_rx0_clk pipe?_rx1_clk pipe?_tx_clk scan_clk
HANDOFF_VIEW_SDC_port_link       = constraints/port_link.views.sdc
HANDOFF_VIEW_SDC_link_top        = constraints/link_top.views.sdc

# Libraries of one corner: every threshold voltage, the memories and the partition's view
handoff_libs = $(call check_cells,$(1)) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) \
  $(if $(BLACKBOXES),$(HANDOFF)/port_link/port_link_$(2).lib)

.PHONY: handoff handoff-level handoff-sdc handoff-readback

# The partition first, since the top's views and read-back take its Liberty
handoff:
	@begin=$$(date +%s); \
	for level in port_link link_top; do \
	  $(MAKE) --no-print-directory LEVEL=$$level BUILD=$(HANDOFF_WORK)/$$level FLOW_THREADS=$(HANDOFF_THREADS) \
	    handoff-level || exit 1; \
	done; \
	echo "handoff: both levels written and read back in $$(($$(date +%s) - begin)) s, in $(HANDOFF)"

# One level, in a work folder whose results link to the routed build, so that
# the flow's logs land there and the routed build is only read
handoff-level:
	@test -n "$(HANDOFF_SOURCE_$(LEVEL))" || { echo "handoff: no routed build for LEVEL=$(LEVEL)"; exit 1; }
	@if [ -n "$(BLACKBOXES)" ] && [ ! -s $(HANDOFF)/port_link/port_link_ss.lib ]; then \
	  echo "handoff: $(LEVEL) needs the partition's views in $(HANDOFF)/port_link, from make handoff"; exit 1; fi
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_STAGE)
	for file in 6_final.odb 6_final.gds 6_final.spef 6_final.v; do \
	  test -s $(HANDOFF_ROUTED)/$$file || { echo "handoff: no $(HANDOFF_ROUTED)/$$file"; exit 1; }; \
	  ln -sfn $(abspath $(HANDOFF_ROUTED))/$$file $(HANDOFF_STAGE)/$$file; \
	done
	$(MAKE) --no-print-directory handoff-views handoff-netlist handoff-sdc
	cp $(HANDOFF_STAGE)/6_final.spef $(HANDOFF_OUT)/$(LEVEL).spef
	$(MAKE) --no-print-directory handoff-readback
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --level $(LEVEL) --folder $(HANDOFF_OUT) \
	  --routed $(HANDOFF_ROUTED) --run '$(HANDOFF_RUN_$(LEVEL))' --signoff-report $(HANDOFF_REPORT_$(LEVEL)) \
	  --views-sdc $(HANDOFF_VIEW_SDC_$(LEVEL))

# Constraints of each mode, written out by the timer that sign-off uses, so
# that each port budget keeps the reference register that sign-off picks
handoff-sdc:
	@status=0; modes=""; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CELL=$(LEVEL) HANDOFF_LIBS='$(call handoff_libs,SS,ss)' HANDOFF_NETLIST=$(HANDOFF_STAGE)/6_final.v \
	  HANDOFF_SPEF=$(HANDOFF_STAGE)/6_final.spef HANDOFF_MODE_SDC=constraints/$(LEVEL).$$mode.sdc \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(LEVEL).$$mode.sdc \
	    $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(LEVEL)/sdc_$$mode.log 2>&1 & modes="$$modes $$!"; \
	done; \
	for job in $$modes; do wait $$job || status=1; done; \
	for mode in $(HANDOFF_MODES); do \
	  grep -E "^sdc:|Error|ERROR" $(HANDOFF_WORK)/$(LEVEL)/sdc_$$mode.log; \
	done; \
	exit $$status

# Each view read by the tool that takes it: abstract and Liberty by the placer's
# timer, layout by KLayout, netlists linked in sta against the cells' and the
# partition's Liberty, with the parasitics and each mode's constraints. The
# reads run side by side, within four threads.
handoff-readback:
	@status=0; \
	echo "handoff: reading back $(HANDOFF_OUT)"; \
	HANDOFF_CELL=$(LEVEL) HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF_OUT)/$(LEVEL).lef \
	HANDOFF_LIBERTY='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(LEVEL)_$(corner).lib)' \
	HANDOFF_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS_$(LEVEL))' HANDOFF_BLOCKED_LAYERS='$(HANDOFF_BLOCKED_LAYERS_$(LEVEL))' \
	HANDOFF_CLOCK_PINS='$(HANDOFF_CLOCK_PINS_$(LEVEL))' HANDOFF_PIN_TABLE=$(HANDOFF_OUT)/$(LEVEL)_pins.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_check_views.tcl > $(HANDOFF_OUT)/views.log 2>&1 & views=$$!; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_OUT)/$(LEVEL).gds --top $(LEVEL) --lef $(HANDOFF_OUT)/$(LEVEL).lef \
	  $(if $(BLACKBOXES),--block port_link $(HANDOFF)/port_link/port_link.lef) \
	  --allow-empty $(MACROS) > $(HANDOFF_OUT)/gds.log 2>&1 & gds=$$!; \
	HANDOFF_CELL=$(LEVEL) HANDOFF_LIBS='$(call handoff_libs,SS,ss)' HANDOFF_BLOCKS='$(BLACKBOXES) $(MACROS)' \
	HANDOFF_NETLIST=$(HANDOFF_OUT)/$(LEVEL)_supply.v \
	  $(HANDOFF_STA) flow/handoff_check_netlist.tcl > $(HANDOFF_OUT)/netlist_supply.log 2>&1 & supply=$$!; \
	wait $$views || status=1; wait $$gds || status=1; wait $$supply || status=1; \
	modes=""; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CELL=$(LEVEL) HANDOFF_LIBS='$(call handoff_libs,SS,ss)' HANDOFF_BLOCKS='$(BLACKBOXES) $(MACROS)' \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/$(LEVEL).v HANDOFF_SPEF=$(HANDOFF_OUT)/$(LEVEL).spef \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(LEVEL).$$mode.sdc HANDOFF_CORNER=SS \
	    $(HANDOFF_STA) flow/handoff_check_netlist.tcl > $(HANDOFF_OUT)/netlist_$$mode.log 2>&1 & modes="$$modes $$!"; \
	done; \
	for job in $$modes; do wait $$job || status=1; done; \
	cat $(HANDOFF_OUT)/views.log $(HANDOFF_OUT)/gds.log $(HANDOFF_OUT)/netlist_supply.log \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/netlist_$(mode).log) > $(HANDOFF_OUT)/readback.log; \
	rm -f $(HANDOFF_OUT)/views.log $(HANDOFF_OUT)/gds.log $(HANDOFF_OUT)/netlist_*.log; \
	grep -E "^(views|gds|netlist):|ERROR|Error" $(HANDOFF_OUT)/readback.log; \
	if [ $$status -ne 0 ]; then echo "handoff: $(LEVEL) FAILED its read-back, see $(HANDOFF_OUT)/readback.log"; \
	else echo "handoff: $(LEVEL) read back"; fi; \
	exit $$status
