# revision A1 as a metal-only patch of the grade's tapeout database, the kit-update ECO layout: the patch list
# reconnects spares, only the nets that it touches are routed, on M2 to M5, and their wiring is spliced into the
# tapeout DEF. Cells, fill and every other wire stay those of the tapeout.
METAL_DIR = build/metal$(GRADE_SUFFIX)
METAL_SCRATCH = $(METAL_DIR)/scratch
METAL_RESULTS = $(METAL_DIR)/results/asap7/$(DESIGN)/metal
METAL_START = $(ECO_DIR)/final.def
METAL_PATCH = eco/a1/patch_$(CONFIG).tcl
METAL_THREADS = 4
METAL_LEFS = $(ECO_CELL_LEFS) $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
METAL_DIGEST = eco/a1/start_$(CONFIG).txt
METAL_ENV = A1_THREADS=$(METAL_THREADS) A1_CELL_LEFS='$(METAL_LEFS)' A1_DIGEST=$(METAL_DIGEST)

.PHONY: metal-layout metal-report metal-signoff metal-digest metal-guard

$(METAL_SCRATCH)/routed.def: $(METAL_START) $(METAL_PATCH) $(METAL_DIGEST) eco/a1/metal.tcl eco/a1/start.tcl
	rm -rf $(METAL_SCRATCH)
	mkdir -p $(METAL_SCRATCH)
	$(METAL_ENV) A1_START_DEF=$(METAL_START) A1_PATCH=$(METAL_PATCH) A1_SCRATCH=$(METAL_SCRATCH) \
	  $(LAYOUT_SHELL) eco/a1/metal.tcl > $(METAL_SCRATCH)/metal.log 2>&1 || (tail -20 $(METAL_SCRATCH)/metal.log; false)
	grep '^a1:' $(METAL_SCRATCH)/metal.log

# the digest of what the patch list reads of the tapeout database, written again with the list, and the metal
# stage's first step alone, which holds the start layout to it
metal-digest:
	@test -f $(METAL_START) || { echo "metal-digest: FAIL no start layout $(METAL_START)"; exit 1; }
	mkdir -p $(METAL_SCRATCH)
	$(METAL_ENV) A1_DIGEST_WRITE=$(METAL_DIGEST) A1_START_DEF=$(METAL_START) A1_PATCH=$(METAL_PATCH) \
	  A1_SCRATCH=$(METAL_SCRATCH) $(LAYOUT_SHELL) eco/a1/metal.tcl > $(METAL_SCRATCH)/digest.log 2>&1 \
	  || (tail -20 $(METAL_SCRATCH)/digest.log; false)
	grep '^a1:' $(METAL_SCRATCH)/digest.log

metal-guard:
	@test -f $(METAL_START) || { echo "metal-guard: FAIL no start layout $(METAL_START)"; exit 1; }
	@mkdir -p $(METAL_DIR)
	@$(METAL_ENV) A1_GUARD_ONLY=1 A1_START_DEF=$(METAL_START) A1_PATCH=$(METAL_PATCH) \
	  $(LAYOUT_SHELL) eco/a1/metal.tcl > $(METAL_DIR)/guard.log 2>&1; \
	  status=$$?; grep -A2 '^a1:\|a1: ' $(METAL_DIR)/guard.log | head -n 4; \
	  [ $$status -eq 0 ] && grep -q '^a1: start layout matches' $(METAL_DIR)/guard.log

$(METAL_RESULTS)/6_final.def: $(METAL_SCRATCH)/routed.def eco/a1/splice.py
	mkdir -p $(METAL_RESULTS)
	$(PYTHON) eco/a1/splice.py --start $(METAL_START) --routed $< --touched $(METAL_SCRATCH)/touched.txt \
	  --branches $(METAL_SCRATCH)/branches.txt -o $@

# the tapeout database's core area, which its DEF does not carry
$(METAL_DIR)/core.txt: $(ECO_RESULTS)/6_final.odb eco/a1/core.tcl
	mkdir -p $(@D)
	A1_TAPEOUT_DB=$< A1_CORE=$@ $(LAYOUT_SHELL) eco/a1/core.tcl > $(METAL_DIR)/core.log 2>&1 || (tail -20 $(METAL_DIR)/core.log; false)

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.def $(METAL_DIR)/core.txt eco/a1/finish.tcl $(WIRING_CHECK)
	$(METAL_ENV) A1_DEF=$< A1_RESULTS=$(METAL_RESULTS) A1_CORE=$(METAL_DIR)/core.txt A1_WIRING_CHECK=$(WIRING_CHECK) \
	  $(LAYOUT_SHELL) eco/a1/finish.tcl \
	  > $(METAL_RESULTS)/6_finish.log 2>&1 || (tail -20 $(METAL_RESULTS)/6_finish.log; false)
	grep '^a1:' $(METAL_RESULTS)/6_finish.log

# the GDS as the ECO merges it
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(METAL_DIR) FLOW_VARIANT=metal ASAP7_USE_VT='LVT RVT SLVT'
$(METAL_DIR)/final.def $(METAL_DIR)/final.gds &: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(METAL_DIR)/logs/asap7/$(DESIGN)/metal
	$(METAL_FLOW) do-gds
	cp $(METAL_RESULTS)/6_final.def $(METAL_DIR)/final.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_DIR)/final.gds

metal-layout: $(METAL_DIR)/final.def $(METAL_DIR)/final.gds

# the patched layout with the updated views, as the ECO's is timed
METAL_AFTER = $(METAL_DIR)/after
$(eval $(call eco_timing,$(METAL_AFTER),$(METAL_RESULTS)/6_final.odb))

# spares used, nets touched with their layers, wire added, and the slack through every patched cell, setup at
# SS and hold at FF
metal-report: $(METAL_AFTER)/wdu.spef
	@status=0; \
	for corner in SS FF; do \
	  $(ECO_ENV) ECO_CORNERS=$$corner A1_DB=$(METAL_RESULTS)/6_final.odb A1_SCRATCH=$(METAL_SCRATCH) \
	    A1_SPEF=$(METAL_AFTER)/wdu.spef $(LAYOUT_SHELL) eco/a1/report.tcl > $(METAL_DIR)/patch_report_$$corner.txt 2>&1 \
	    || status=1; \
	  grep -E '^(wire|slack|FAIL|patch)' $(METAL_DIR)/patch_report_$$corner.txt || tail -5 $(METAL_DIR)/patch_report_$$corner.txt; \
	done; \
	exit $$status

# the whole sign-off of revision A1, then the project's own checks on it
metal-signoff: metal-layout
	@status=0; \
	signoff run signoff/$(CONFIG)_a1.toml -j 10 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-report || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(METAL_RESULTS)/6_final.odb SPARE_TABLE=$(METAL_DIR)/spares.txt \
	  SPARE_LOG=$(METAL_DIR)/spares.log || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(METAL_RESULTS)/6_final.v SCAN_DIR=$(METAL_DIR)/checks/scan \
	  || status=1; \
	$(MAKE) --no-print-directory a1-xcheck || status=1; \
	$(MAKE) --no-print-directory saturation || status=1; \
	$(MAKE) --no-print-directory saturation-netlist SATURATION_NETLIST=$(METAL_RESULTS)/6_final.v \
	  SATURATION_DIR=$(METAL_DIR)/checks/saturation || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(METAL_DIR)/final.def TARGETS_DB=$(METAL_RESULTS)/6_final.odb \
	  || status=1; \
	$(MAKE) --no-print-directory clock-targets ROUTED_DB=$(METAL_RESULTS)/6_final.odb ROUTED_SPEF=$(METAL_AFTER)/wdu.spef \
	  CHECK_DIR=$(METAL_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_DEF=$(METAL_DIR)/final.def \
	  VT_MIX_POWER=build/signoff/$(CONFIG)_a1/power/instances.tsv CHECK_DIR=$(METAL_DIR)/checks || status=1; \
	exit $$status

# A1's hand-off views, from the patched layout
.PHONY: handoff-a1
handoff-a1:
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(METAL_RESULTS)/6_final.odb HANDOFF_DEF=$(METAL_DIR)/final.def \
	  HANDOFF_GDS=$(METAL_DIR)/final.gds HANDOFF_NETLIST=$(METAL_RESULTS)/6_final.v \
	  HANDOFF_DIR=build/handoff_a1$(GRADE_SUFFIX)
