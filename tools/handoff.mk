# Hand-off views written by the router

# The top's views read its memories and the partition's view of the same
# corner beside the cells, so the flow's corner lists are replaced for them
HANDOFF_VIEW_ARGS_link_top = VIEW_SDC=$(HANDOFF_VIEW_SDC_link_top) PARTITION_LEF=$(HANDOFF)/port_link/port_link.lef \
  WC_NLDM_LIB_FILES='$(call handoff_libs,SS,ss)' TC_NLDM_LIB_FILES='$(call handoff_libs,TT,tt)' \
  BC_NLDM_LIB_FILES='$(call handoff_libs,FF,ff)'

.PHONY: handoff-views handoff-netlist

# Abstract, Liberty at SS, TT and FF, layout and netlist, by the partition's views rule
handoff-views:
	$(MAKE) --no-print-directory VIEWS=$(HANDOFF_OUT) $(HANDOFF_VIEW_ARGS_$(LEVEL)) views

# Netlist with supply pins
handoff-netlist:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl HANDOFF_LIBS='$(call handoff_libs,SS,ss)' \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_OUT))/$(LEVEL)_supply.v RUN_LOG_NAME_STEM=handoff_netlist
