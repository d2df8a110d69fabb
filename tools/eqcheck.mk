# Equivalence of the placed netlist with the RTL

EQCHECK          ?= eqcheck
EQUIVALENCE_WORK  = build/signoff-cfg/equivalence/$(LEVEL)
EQUIVALENCE_DEF  ?= $(BUILD)/placed.def
EQUIVALENCE_LIBS  = $(foreach vt,RVT LVT SLVT,\
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

EQUIVALENCE_READER ?= openroad

# The scan outputs are tied low in the RTL, so they are compared in neither design
EQUIVALENCE_DROP  = scan_out

equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)

.PHONY: equivalence

# Reference from the RTL, stages of the same synthesis as hints, netlist from the
# placed DEF, then the proof in the real folder (the tool refuses a path through a
# link) with its inputs one folder below
equivalence: $(EQUIVALENCE_DEF)
	@echo "equivalence: $(LEVEL), reference from the RTL"
	@rm -rf $(EQUIVALENCE_WORK)
	@mkdir -p $(EQUIVALENCE_WORK)/in $(EQUIVALENCE_WORK)/out
	@$(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES)) $(addprefix --remove-port ,$(EQUIVALENCE_DROP)) \
	  --findings $(EQUIVALENCE_WORK)/in/reference.findings -o $(EQUIVALENCE_WORK)/in/reference.v $(RTL) \
	  > $(EQUIVALENCE_WORK)/out/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_WORK)/out/reference.log; exit 1; }
	@echo "equivalence: $(LEVEL), synthesis again for its stages"
	@EQUIVALENCE_STAGES=$(abspath $(EQUIVALENCE_WORK))/in/stages $(MAKE) --no-print-directory LEVEL=$(LEVEL) \
	  BUILD=$(EQUIVALENCE_WORK)/synthesis SYNTHESIS='$(SYNTHESIS) tools/eqcheck_stages.tcl' synth \
	  > $(EQUIVALENCE_WORK)/out/synthesis.log 2>&1 || { tail -20 $(EQUIVALENCE_WORK)/out/synthesis.log; exit 1; }
	@cmp -s $(EQUIVALENCE_WORK)/synthesis/synth/$(LEVEL).v $(NETLIST) \
	  || echo "equivalence: $(LEVEL), note: the netlist of this synthesis differs from $(NETLIST)"
	@echo "equivalence: $(LEVEL), netlist from $(EQUIVALENCE_DEF)"
	@EQUIVALENCE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' EQUIVALENCE_DEF=$(EQUIVALENCE_DEF) \
	EQUIVALENCE_DROP_PORTS='$(EQUIVALENCE_DROP)' EQUIVALENCE_NETLIST=$(EQUIVALENCE_WORK)/in/netlist.v \
	  $(EQUIVALENCE_READER) -exit -no_init tools/eqcheck_netlist.tcl > $(EQUIVALENCE_WORK)/out/netlist.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_WORK)/out/netlist.log; exit 1; }
	@sed "s|@LIBERTY@|[$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(EQUIVALENCE_LIBS)))]|" tools/eqcheck.$(LEVEL).yaml \
	  > $(EQUIVALENCE_WORK)/job.yaml
	@echo "equivalence: $(LEVEL), proving"
	@cd $$(realpath $(EQUIVALENCE_WORK)) && $(EQCHECK) --config job.yaml > out/eqcheck.txt 2>&1; \
	  status=$$?; grep -h "Verdict" out/eqcheck.txt; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(LEVEL) FAILED (exit $$status)"; exit 1; fi
	@echo "equivalence: $(LEVEL) passed"
