# Placed instances of the whole block: eight partitions and the top

SIZE_PARTITION_DEF ?= build/port_link/results/asap7/port_link/base/6_final.def
SIZE_TOP_DEF       ?= build/link_top/results/asap7/link_top/base/6_final.def
SIZE_TOP_MAX       ?=
SIZE_LEFS           = $(CELL_LEFS) $(foreach macro,$(MACROS_link_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_LEF)

.PHONY: block-size
block-size:
	python3 scripts/block_size.py --partition-def $(SIZE_PARTITION_DEF) --top-def $(SIZE_TOP_DEF) --lefs $(SIZE_LEFS) \
	  $(if $(SIZE_TOP_MAX),--top-max $(SIZE_TOP_MAX))
