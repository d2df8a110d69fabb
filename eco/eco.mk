# Engineering change orders on the released design

# Release 1.3 laid out both levels again from the repaired RTL, which holds
# ECO 1's change, so this file is no longer included by the Makefile. It
# runs at commit 25a2416, where it was mk/eco.mk.

# The release's sources and scripts stay as they are, so that make rebuilds
# its databases. An ECO's RTL, model and bench changes are patches in
# eco/NAME, applied in name order to a copy of the project. The project's own
# checks of the ECO run inside that copy, where they read the patched RTL.
ECO           ?= eco1
ECO_DIR        = eco/$(ECO)
ECO_BUILD      = build/$(ECO)
ECO_SOURCE    ?= $(ECO_BUILD)/source
ECO_PATCHES   ?= $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES      = Makefile mk tools flow scripts rtl tb tests designs constraints signoff doc
ECO_PREFIX     = $(ECO)_
ECO_PARTITION  = build/port_link_$(ECO)
ECO_TOP        = build/link_top_$(ECO)
RELEASE_PARTITION_RESULTS = build/port_link/results/asap7/port_link/base
RELEASE_TOP_RESULTS       = build/link_top/results/asap7/link_top/base
ECO_PARTITION_RESULTS     = $(ECO_PARTITION)/results/asap7/port_link/base
ECO_TOP_RESULTS           = $(ECO_TOP)/results/asap7/link_top/base

# Make inside the copy. Its build folder holds the ECO's layouts under the
# release's names, so the release's checks read them unchanged.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE)
ECO_ROOT = $(ECO_BUILD)/root

.PHONY: eco-source eco-synth eco-patch eco-layout eco-views eco-top eco

# Copy the project and apply the patches; unchanged files keep their dates.
# The design descriptions in build/ECO/designs name the copy's files, for
# the sign-off configurations, which run from here.
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE) $(ECO_BUILD)/designs
	cp -r $(ECO_TREES) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rlc --delete --exclude /build $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_ROOT) $(ECO_PARTITION) $(ECO_TOP)
	ln -sfn ../../port_link_$(ECO) $(ECO_ROOT)/port_link
	ln -sfn ../../link_top_$(ECO) $(ECO_ROOT)/link_top
	@mkdir -p $(ECO_ROOT)/signoff
	ln -sfn ../../../signoff/port_link_$(ECO) $(ECO_ROOT)/signoff/port_link
	ln -sfn ../../../signoff/link_top_$(ECO) $(ECO_ROOT)/signoff/link_top
	ln -sfn ../../link_top_1v2 $(ECO_ROOT)/link_top_1v2
	ln -sfn ../../../signoff/link_top_1v2 $(ECO_ROOT)/signoff/link_top_1v2
	ln -sfn ../root $(ECO_SOURCE)/build
	for design in $(ECO_SOURCE)/designs/*.json; do \
	  sed 's#"\(rtl\|tb\)/#"$(ECO_SOURCE)/\1/#' $$design > $(ECO_BUILD)/designs/$$(basename $$design).new; \
	  cmp -s $(ECO_BUILD)/designs/$$(basename $$design).new $(ECO_BUILD)/designs/$$(basename $$design) || \
	    mv $(ECO_BUILD)/designs/$$(basename $$design).new $(ECO_BUILD)/designs/$$(basename $$design); \
	  rm -f $(ECO_BUILD)/designs/$$(basename $$design).new; \
	done

# Synthesis of the patched RTL, with the release's script
eco-synth: eco-source
	$(ECO_MAKE) LEVEL=port_link synth

# The netlist patch: the changed registers' fan-in cones of the new netlist
# copied into the released routed netlist, and the dead gates swept
eco-patch: eco-synth
	@mkdir -p $(ECO_PARTITION)/eco
	python3 scripts/eco_patch.py --old $(RELEASE_PARTITION_RESULTS)/6_final.v \
	  --new $(ECO_PARTITION)/synth/port_link.v --libs $(call check_cells,SS) --top port_link \
	  --hold scan_en=0 --hold test_mode=0 --ignore-port "scan_out*" --prefix $(ECO_PREFIX) --self-test \
	  --tcl $(ECO_PARTITION)/eco/patch.tcl --summary $(ECO_PARTITION)/eco/patch.json \
	  2>&1 | tee $(ECO_PARTITION)/eco/patch.log
	$(ECO_FROZEN) --check

# The ECO's frozen table and its targets, generated from the patch before
# the layout runs
ECO_FROZEN = python3 scripts/eco_frozen.py --summary $(ECO_PARTITION)/eco/patch.json \
  --start $(RELEASE_PARTITION_RESULTS)/6_final.def --prefix $(ECO_PREFIX) --out signoff/port_link_$(ECO).frozen.toml

.PHONY: eco-frozen
eco-frozen:
	$(ECO_FROZEN)

# The patch on the released routed database: new cells placed in free sites
# near their logic, the touched nets routed again, fill, the final report
# with extraction, and the GDS
# The patch adds no register, so the scan chains are the release's.
eco-layout: eco-patch
	@mkdir -p $(ECO_PARTITION_RESULTS) $(ECO_PARTITION)/reports/asap7/port_link/base
	cp $(RELEASE_PARTITION_RESULTS)/6_final.odb $(ECO_PARTITION_RESULTS)/6_eco_start.odb
	cp $(RELEASE_PARTITION_RESULTS)/6_final.sdc $(ECO_PARTITION_RESULTS)/6_eco_start.sdc
	cp build/port_link/reports/asap7/port_link/base/scan_chains.txt $(ECO_PARTITION)/reports/asap7/port_link/base/
	$(MAKE) --no-print-directory LEVEL=port_link BUILD=$(ECO_PARTITION) eco-partition-stages

.PHONY: eco-partition-stages
eco-partition-stages:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_partition.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_PATCH_TCL=$(abspath $(ECO_PARTITION))/eco/patch.tcl ECO_REPORT=$(abspath $(ECO_PARTITION))/eco/layout.txt
	$(ORFS) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-gds

# The partition's views from the patched layout
eco-views:
	$(MAKE) --no-print-directory LEVEL=port_link BUILD=$(ECO_PARTITION) views

# Picture of the patched partition with the ECO's new cells marked
# (generated into runs/ by this target)
PYTHON_EXE ?= python3
.PHONY: eco-picture
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --gds $(ECO_PARTITION_RESULTS)/6_final.gds \
	  --def $(ECO_PARTITION_RESULTS)/6_final.def --start $(RELEASE_PARTITION_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --out runs/port_link_$(ECO)_routed.png

# The top keeps its layout; its GDS is merged again with the patched
# partition. Sign-off takes the top as a database: its DEF, byte for byte
# the release's, read with the patched partition's abstract.
eco-top:
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/logs/asap7/link_top/base $(ECO_TOP)/reports/asap7/link_top/base
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_fill.odb 6_1_fill.sdc; do \
	  cp $(RELEASE_TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file; \
	done
	cp build/link_top/reports/asap7/link_top/base/* $(ECO_TOP)/reports/asap7/link_top/base/
	$(MAKE) --no-print-directory LEVEL=link_top BUILD=$(ECO_TOP) PARTITION_LEF=$(ECO_PARTITION)/views/port_link.lef eco-top-gds

.PHONY: eco-top-gds
eco-top-gds:
	$(ORFS) do-gds
	ECO_TOP_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(PARTITION_LEF))' \
	ECO_TOP_DEF=$(RESULTS)/6_final.def ECO_TOP_ODB=$(RESULTS)/6_final.eco.odb \
	  $(VIEWER) -no_init -exit flow/eco_top_database.tcl

# The whole ECO from the released databases
eco: eco-layout
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-top

# The project's own checks of both levels on the ECO's layouts, in the copy
ECO_OWN_CHECK = $(ECO_MAKE) LEVEL=$(1) MEASURE_DEF=$(call ROUTED_DEF,$(1)) XCHECK_FROM=final

.PHONY: eco-checks
eco-checks:
	@status=0; \
	for check in $(OWN_CHECKS_$(PARTITION)); do \
	  echo "eco: port_link $$check"; \
	  $(call ECO_OWN_CHECK,$(PARTITION)) $$check > $(ECO_BUILD)/check_port_link_$$check.log 2>&1 || { status=1; echo "eco: port_link $$check FAILED"; }; \
	done; \
	for check in $(OWN_CHECKS_$(TOP)); do \
	  echo "eco: link_top $$check"; \
	  $(call ECO_OWN_CHECK,$(TOP)) $$check > $(ECO_BUILD)/check_link_top_$$check.log 2>&1 || { status=1; echo "eco: link_top $$check FAILED"; }; \
	done; \
	exit $$status

# Hand-off views of the ECO's design, written and read back in the copy,
# with the ECO's sign-off reports; they land in build/ECO/root/handoff
.PHONY: eco-handoff
eco-handoff:
	$(ECO_MAKE) handoff
