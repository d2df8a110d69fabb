# Protocol models of the retry and credit rules

MODEL_DIR := model
MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --deadlock-detection stuck --colour off

# Each run is a model file and the constants it changes.
MODEL_RUNS := messages_one_way messages_both_ways tracker_transmit tracker_receive tracker_both_ways tracker_faults_both_ways

messages_one_way_SOURCE := link_messages
messages_one_way_SETTINGS :=
messages_both_ways_SOURCE := link_messages
messages_both_ways_SETTINGS := BOTH_WAYS=true HEADERS=4 FAULTS=1
tracker_transmit_SOURCE := tracker_pipeline
tracker_transmit_SETTINGS := HEADERS_OUT=9 HEADERS_IN=0 FAULTS=1
tracker_receive_SOURCE := tracker_pipeline
tracker_receive_SETTINGS := HEADERS_OUT=0 HEADERS_IN=9 FAULTS=1
tracker_both_ways_SOURCE := tracker_pipeline
tracker_both_ways_SETTINGS := HEADERS_OUT=9 HEADERS_IN=3 FAULTS=0
tracker_faults_both_ways_SOURCE := tracker_pipeline
tracker_faults_both_ways_SETTINGS := HEADERS_OUT=2 HEADERS_IN=2 FAULTS=1

.PHONY: model model-clean

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/link_messages.m $(MODEL_DIR)/tracker_pipeline.m $(MODEL_DIR)/model.mk
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@echo "model $*: $($*_SOURCE).m $(or $($*_SETTINGS),with its own constants)"
	@cp $(MODEL_DIR)/$($*_SOURCE).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	@echo "model $*: generating the verifier"
	@$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@echo "model $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking (log in $(MODEL_BUILD)/$*.log)"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, stopped after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 -E "error trace for|Assertion failed|deadlock" $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model $*: FAIL"; exit 1; \
	fi
	@echo "model $*: pass, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

model-clean:
	rm -rf $(MODEL_BUILD)
