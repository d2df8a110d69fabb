# Sign-off and CI checks

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 2
CHECKS_OUT    = build/signoff-cfg/ci
PARTITION     = port_link
TOP           = link_top

# Steps of CI in order; those after the partition's layout need it
CI_STEPS        = lock function-$(PARTITION) function-$(TOP) early-$(TOP) layout-$(PARTITION) \
                  equivalence-$(PARTITION) early-$(PARTITION) floorplan-$(PARTITION)
CI_AFTER_LAYOUT = equivalence-$(PARTITION) early-$(PARTITION) floorplan-$(PARTITION)

# Rules of the tool-specific checks, beside the flow's own
-include $(filter-out tools/flow.mk $(MAKEFILE_LIST),$(wildcard tools/*.mk))

.PHONY: ci signoff $(addprefix ci-,$(CI_STEPS)) $(addprefix signoff-,$(PARTITION) $(TOP))

# Run every step, skip those whose layout failed, and fail at the end if any failed
ci:
	@passed=0; failed=0; failures=""; layout=ok; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if [ $$layout != ok ] && echo " $(CI_AFTER_LAYOUT) " | grep -q " $$step "; then \
	    echo "ci: $$step skipped, since the partition's layout failed"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; continue; \
	  fi; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED after $$(($$(date +%s) - start)) s"; \
	    case $$step in layout-*) layout=failed;; esac; \
	  fi; \
	done; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Locked limits
ci-lock:
	$(SIGNOFF) lock

# Design descriptions and testbenches on the RTL
$(addprefix ci-function-,$(PARTITION) $(TOP)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CHECKS_OUT)/$*.function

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

# Floorplan and scan targets on the placed partition
ci-floorplan-$(PARTITION):
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) check-floorplan

# Whole sign-off run of each level, the partition first since the top reads its views
signoff: signoff-$(PARTITION) signoff-$(TOP)

signoff-$(TOP): signoff-$(PARTITION)

$(addprefix signoff-,$(PARTITION) $(TOP)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)
