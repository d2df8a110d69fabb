# Sign-off and CI checks

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 2
CHECKS_OUT    = build/signoff-cfg/ci
CI_LOGS       = $(CHECKS_OUT)/logs
PARTITION     = port_link
TOP           = link_top

# Rules of the tool-specific checks, beside the flow's own
-include $(filter-out tools/flow.mk $(MAKEFILE_LIST),$(wildcard tools/*.mk))

# CI runs two lanes side by side. The top's early run is as long as the
# partition's whole lane, and the steps after the partition's layout need it.
CI_TOP_LANE       = function-$(TOP) early-$(TOP) probes
CI_PARTITION_LANE = lock function-$(PARTITION) layout-$(PARTITION) \
                    equivalence-$(PARTITION) early-$(PARTITION) floorplan-$(PARTITION)
CI_STEPS          = $(CI_TOP_LANE) $(CI_PARTITION_LANE)

.PHONY: ci signoff release $(addprefix ci-,$(CI_STEPS))

# Each step writes its own log; a failed one shows its last lines
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@begin=$$(date +%s); \
	step() { \
	  start=$$(date +%s); echo "ci: $$1 started"; \
	  if $(MAKE) --no-print-directory ci-$$1 > $(CI_LOGS)/$$1.log 2>&1 < /dev/null; then \
	    grep -h "^SIGNOFF\|^LOCK\|^equivalence: .* passed\|^check_" $(CI_LOGS)/$$1.log | tail -n 3 | sed "s/^/ci: $$1: /"; \
	    echo "ci: $$1 passed in $$(($$(date +%s) - start)) s"; echo $$1 >> $(CI_LOGS)/passed; \
	  else \
	    tail -n 40 $(CI_LOGS)/$$1.log | sed "s/^/ci: $$1: /"; \
	    echo "ci: $$1 FAILED after $$(($$(date +%s) - start)) s, log in $(CI_LOGS)/$$1.log"; echo $$1 >> $(CI_LOGS)/failed; \
	    return 1; \
	  fi; \
	}; \
	lane() { \
	  broken=""; \
	  for name in "$$@"; do \
	    if [ -n "$$broken" ]; then \
	      echo "ci: $$name not run, since $$broken failed"; echo $$name >> $(CI_LOGS)/failed; \
	    elif ! step $$name; then \
	      case $$name in layout-*) broken=$$name;; esac; \
	    fi; \
	  done; \
	}; \
	lane $(CI_TOP_LANE) & \
	lane $(CI_PARTITION_LANE); \
	wait; \
	passed=$$(cat $(CI_LOGS)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_LOGS)/failed 2>/dev/null | wc -l); \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	[ $$failed -eq 0 ] || echo "ci: failed: $$(tr '\n' ' ' < $(CI_LOGS)/failed)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Locked limits
ci-lock:
	$(SIGNOFF) lock

# Design descriptions, testbenches, coverage and mutants on the RTL; coverage joined at the RTL freeze
CI_FUNCTION_$(PARTITION) = lock,design,bench,coverage,mutants
CI_FUNCTION_$(TOP)       = lock,design,bench,coverage,mutants

$(addprefix ci-function-,$(PARTITION) $(TOP)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_$*) --out $(CHECKS_OUT)/$*.function

# The partition through global placement, as a DEF for the early run
ci-layout-$(PARTITION):
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) place-def

# Placed netlist against the RTL
ci-equivalence-$(PARTITION):
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) equivalence

# Constraints and taps before routing: the partition on its placed DEF, the top on its netlist
ci-early-$(PARTITION):
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) --early build/$(PARTITION)/placed.def --out $(CHECKS_OUT)/$(PARTITION).early

ci-early-$(TOP):
	$(MAKE) --no-print-directory LEVEL=$(TOP) synth
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --early build/$(TOP)/synth/$(TOP).v --out $(CHECKS_OUT)/$(TOP).early

# White-box checkers on both levels' benches, and the mutants they must catch
ci-probes:
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) bench-probes probe-mutants
	$(MAKE) --no-print-directory LEVEL=$(TOP) bench-probes probe-mutants

# Floorplan and scan targets on the placed partition
ci-floorplan-$(PARTITION):
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) check-floorplan

# The release from a clean checkout: the partition and its views, release
# 1.0's top flow for the pins and outline that the new top keeps, and the
# top's layout (make top-1v2). The partition is judged first, since the top's
# run looks for the partition's own passing run on the same GDS as it starts;
# run side by side, the top's levels check failed. The top's sign-off then
# runs beside one lane with the project's own checks of both levels, the
# partition's first, since the top's share and ratio figures read them. The
# hand-off views come last. A failing step does not stop the independent
# ones, and the target fails at the end.
SIGNOFF_RECORD ?= --record
# The top's run gets more cores than the partition's lane: its DRC windows
# and timing runs share them, and its one-thread audit sets the pace only
# when enough are left for the DRC (6,231 and 6,274 s at 6 in runs 50 and
# 52, 9,088 s at 4 in run 47)
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_LOGS    = build/signoff-logs
SIGNOFF_PARTITION = port_link_1v5
SIGNOFF_TOP     = link_top_1v5
OWN_CHECKS_$(PARTITION) = scan-shift xcheck xcheck-traffic utilization vt-share hold-buffers clock-tree lock-loop power-ratio skp-envelope bench-probes probe-mutants
OWN_CHECKS_$(TOP)       = scan-shift xcheck hold-buffers clock-tree clock-path flat-timing bench-probes probe-mutants vt-share power-ratio block-size
ROUTED_DEF              = build/$(1)/results/asap7/$(1)/base/6_final.def
SIGNOFF_AFTER          ?= handoff-release
RELEASE_SIGNOFF_CONFIGS = $(SIGNOFF_PARTITION) $(SIGNOFF_TOP)

# The release's own bounds on the top, below the specification's limits:
# the recovered size, hold cells and power of release 1.2 against release
# 1.1's 111,311 cells, 6.00% and 28.65, 8.85 and 3.01 mW (runs 39 and 53)
RELEASE_BOUNDS = SIZE_TOP_MAX=90000 MEASURE_HOLD_TARGET=2.0 \
  POWER_MAX_FULL_MW=28.65 POWER_MAX_IDLE_MW=8.85 POWER_MAX_IDLE_LEAKAGE_MW=2.4

# The partition's own checks on its layout, and the top's on the new top
OWN_CHECK_$(PARTITION) = $(MAKE) --no-print-directory LEVEL=$(PARTITION) MEASURE_DEF=$(call ROUTED_DEF,$(PARTITION)) XCHECK_FROM=final
OWN_CHECK_$(TOP) = $(MAKE) --no-print-directory LEVEL=$(TOP) BUILD=build/link_top_1v2 TOP_BUILD=build/link_top_1v2 \
  MEASURE_DEF=build/link_top_1v2/results/asap7/$(TOP)/base/6_final.def \
  SIZE_TOP_DEF=build/link_top_1v2/results/asap7/$(TOP)/base/6_final.def XCHECK_FROM=final $(RELEASE_BOUNDS)

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@begin=$$(date +%s); \
	step() { \
	  name=$$1; shift; start=$$(date +%s); echo "signoff: $$name started"; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1 < /dev/null; then \
	    grep -h "^SIGNOFF \|: PASS\|: FAIL" $(SIGNOFF_LOGS)/$$name.log | tail -n 2 | sed "s/^/signoff: $$name: /"; \
	    echo "signoff: $$name passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    tail -n 20 $(SIGNOFF_LOGS)/$$name.log | sed "s/^/signoff: $$name: /"; \
	    echo "signoff: $$name FAILED after $$(($$(date +%s) - start)) s, log in $(SIGNOFF_LOGS)/$$name.log"; \
	    echo $$name >> $(SIGNOFF_LOGS)/failed; return 1; \
	  fi; \
	}; \
	own_checks() { \
	  level=$$1; shift; \
	  for check in "$$@"; do step $$level-$$check $(MAKE) --no-print-directory own-check-$$level CHECK=$$check; done; \
	}; \
	if step $(PARTITION)-finish $(MAKE) --no-print-directory LEVEL=$(PARTITION) finish && \
	   step $(PARTITION)-views $(MAKE) --no-print-directory LEVEL=$(PARTITION) views && \
	   step $(TOP)-1.0 $(MAKE) --no-print-directory LEVEL=$(TOP) finish && \
	   step $(SIGNOFF_TOP) $(MAKE) --no-print-directory top-1v2; then \
	  step $(SIGNOFF_PARTITION)-signoff $(SIGNOFF) run signoff/$(SIGNOFF_PARTITION).toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD); \
	  { own_checks $(PARTITION) $(OWN_CHECKS_$(PARTITION)); own_checks $(TOP) $(OWN_CHECKS_$(TOP)); } & \
	  step $(SIGNOFF_TOP)-signoff $(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD); \
	  wait; \
	  $(foreach target,$(SIGNOFF_AFTER),step $(target) $(MAKE) --no-print-directory $(target);) \
	else \
	  echo "signoff: nothing judged, since a layout or the partition's views failed"; \
	fi; \
	echo "signoff: $$(($$(date +%s) - begin)) s in all"; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi; \
	echo "signoff: every step passed"

# One own check of a level, as make signoff runs it: CHECK=name
.PHONY: own-check-$(PARTITION) own-check-$(TOP)
own-check-$(PARTITION) own-check-$(TOP): own-check-%:
	$(OWN_CHECK_$*) $(CHECK)

# The release bars on the latest release's configurations of a make signoff
# build, side by side: nothing may be open and no extra bench
# counts
RELEASE_OUT      = build/signoff-release
RELEASE_CONFIGS ?= $(RELEASE_SIGNOFF_CONFIGS)

release:
	@rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/$$config \
	    > $(RELEASE_OUT)/$$config.log 2>&1 < /dev/null & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(RELEASE_CONFIGS); do tail -n 1 $(RELEASE_OUT)/$$config.log | sed "s/^/release: /"; done; \
	exit $$status
