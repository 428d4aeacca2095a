ECO_DIR = build/eco$(GRADE_SUFFIX)
ECO_KIT = $(ECO_DIR)/kit
ECO_RESULTS = $(ECO_DIR)/results/asap7/$(DESIGN)/eco
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_START = $(RESULTS)/6_final.odb
ECO_THREADS = 8
ECO_MODES = func shift
ECO_TIMING_CORNERS = SS TT FF
ECO_ENV = ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(ECO_KIT) ECO_RESULTS=$(ECO_RESULTS) ECO_MACRO_LIBS='$(MACRO_LIBS)'

# kit update: capacitance on the signal layers, and the ban on SLVT sequential cells and on SLVT inverters and
# buffers of x1 drive and weaker
KIT_CAP_SCALE = 1.10
KIT_CAP_LAYERS = M1 M2 M3 M4 M5 M6 M7
KIT_BAN_MAX_DRIVE = 1

.PHONY: eco-kit eco-before eco-after eco eco-check eco-signoff eco-layout
eco-kit: $(ECO_KIT)/banned.txt
$(ECO_KIT)/banned.txt: eco/kit_update.py $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules
	rm -rf $(ECO_KIT)
	$(PYTHON) eco/kit_update.py --kit $(ECO_PLATFORM) --out $(ECO_KIT) --cap-scale $(KIT_CAP_SCALE) \
	  --cap-layers $(KIT_CAP_LAYERS) --ban-max-drive $(KIT_BAN_MAX_DRIVE)

# extraction with the updated rules, then one session for each mode and corner, as sign-off times them
ECO_TIMING_FILES = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_TIMING_CORNERS),timing_$(mode)_$(corner).txt))
define eco_timing
$(1)/wdu.spef: $(2) $(ECO_KIT)/banned.txt eco/extract.tcl
	mkdir -p $(1)
	$(ECO_ENV) ECO_DB=$(2) ECO_SPEF=$$@ $(LAYOUT_SHELL) eco/extract.tcl > $(1)/extract.log 2>&1 \
	  || (tail -20 $(1)/extract.log; false)

$(1)/timing_%.txt: $(1)/wdu.spef eco/timing.tcl eco/views.tcl eco/banned.tcl $(wildcard constraints/*.sdc)
	$(ECO_ENV) ECO_DB=$(2) ECO_SPEF=$(1)/wdu.spef ECO_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  ECO_CORNERS=$$(word 2,$$(subst _, ,$$*)) $(LAYOUT_SHELL) eco/timing.tcl > $$@.log 2>&1 \
	  || (tail -20 $$@.log; false)
	mv $$@.log $$@

$(1)/summary.txt: $(addprefix $(1)/,$(ECO_TIMING_FILES))
	tail -qn 1 $$^ > $$@
endef

# the frozen layout as it stands, with the updated views
ECO_BEFORE = $(ECO_DIR)/before
$(eval $(call eco_timing,$(ECO_BEFORE),$(ECO_START)))
# the ECO never builds the frozen layout, which is make final's
$(ECO_START):
	@echo "eco: no frozen database $@, so make final must run first"; false
eco-before: $(ECO_BEFORE)/summary.txt
	cat $<

# ECO steps, each from the database of the one before, and each routes what it changed
ECO_CELL_LEFS = $(foreach lef,$(wildcard $(ECO_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef),$(if $(findstring _SRAM_,$(lef)),,$(lef)))
ECO_SETUP_MARGIN = 10
ECO_SETUP_ROUNDS = 4
ECO_HOLD_MARGIN = 5
ECO_STEP = $(ECO_ENV) $(LAYOUT_SHELL)
ECO_SHARED = eco/views.tcl flow/edit.tcl eco/banned.tcl $(ECO_KIT)/banned.txt

$(ECO_RESULTS)/1_swap.odb: $(ECO_START) eco/swap.tcl $(ECO_SHARED)
	mkdir -p $(ECO_RESULTS)
	ECO_START=$(ECO_START) ECO_OUT=$@ ECO_CORNERS=SS ECO_CELL_LEFS='$(ECO_CELL_LEFS)' \
	  $(ECO_STEP) eco/swap.tcl > $(@:.odb=.log) 2>&1 || (tail -20 $(@:.odb=.log); false)
	grep -E '^eco:|DRT-0199' $(@:.odb=.log)

$(ECO_RESULTS)/%.spef: $(ECO_RESULTS)/%.odb eco/extract.tcl
	$(ECO_ENV) ECO_DB=$< ECO_SPEF=$@ $(LAYOUT_SHELL) eco/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
	  || (tail -20 $(@:.spef=_extract.log); false)

# repair in each mode, with slow and fast corners together
define eco_repair
$(ECO_RESULTS)/$(2).odb: $(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(1).spef eco/repair.tcl $(ECO_SHARED) \
  constraints/wdu_$(3).sdc constraints/wdu_common.sdc
	ECO_IN=$$< ECO_SPEF=$(ECO_RESULTS)/$(1).spef ECO_OUT=$$@ ECO_MODE=$(3) ECO_CORNERS='SS FF' \
	  ECO_DONT_USE='$(DONT_USE)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_STEP) eco/repair.tcl > $$(@:.odb=.log) 2>&1 \
	  || (tail -20 $$(@:.odb=.log); false)
	grep -E '^eco:|DRT-0199' $$(@:.odb=.log)
endef
$(eval $(call eco_repair,1_swap,2_repair_func,func))
$(eval $(call eco_repair,2_repair_func,3_repair_shift,shift))

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb &: $(ECO_RESULTS)/3_repair_shift.odb eco/finish.tcl
	ECO_IN=$< $(ECO_STEP) eco/finish.tcl > $(ECO_RESULTS)/6_finish.log 2>&1 || (tail -20 $(ECO_RESULTS)/6_finish.log; false)

# the GDS as the frozen flow merges it, with the SLVT cells that repair may add
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_DIR) \
  FLOW_VARIANT=eco ASAP7_USE_VT='LVT RVT SLVT'
$(ECO_DIR)/final.def $(ECO_DIR)/final.gds &: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_DIR)/logs/asap7/$(DESIGN)/eco
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

eco-layout: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

# moved share, macros, taps, banned cells and the SLVT share against the frozen places
ECO_MOVED_MAX_PCT = 5
ECO_SLVT_MAX_PCT = 25
eco-check: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	@$(ECO_ENV) ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_PLACES=$(ECO_RESULTS)/frozen.places \
	  ECO_MOVED_MAX_PCT=$(ECO_MOVED_MAX_PCT) ECO_SLVT_MAX_PCT=$(ECO_SLVT_MAX_PCT) \
	  $(LAYOUT_SHELL) eco/check.tcl > $(ECO_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(eco|FAIL)' $(ECO_DIR)/check.log || tail -5 $(ECO_DIR)/check.log; exit $$status

# the ECO layout with the updated views
ECO_AFTER = $(ECO_DIR)/after
$(eval $(call eco_timing,$(ECO_AFTER),$(ECO_RESULTS)/6_final.odb))
eco-after: $(ECO_AFTER)/summary.txt
	cat $<

eco: eco-check eco-after

# the whole sign-off of the ECO layout, then the project's own checks on it. The RTL is the frozen one, so the
# four-state check is left to the frozen sign-off.
eco-signoff: eco
	@status=0; \
	signoff run signoff/$(CONFIG)_eco.toml -j 10 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO_DIR)/checks/scan || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(ECO_DIR)/final.def TARGETS_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-targets ROUTED_DB=$(ECO_RESULTS)/6_final.odb ROUTED_SPEF=$(ECO_AFTER)/wdu.spef \
	  CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory vt-mix VT_MIX_DEF=$(ECO_DIR)/final.def VT_MIX_POWER=build/signoff/$(CONFIG)_eco/power/instances.tsv \
	  CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(ECO_RESULTS)/6_final.odb SPARE_TABLE=$(ECO_DIR)/spares.txt \
	  SPARE_LOG=$(ECO_DIR)/spares.log || status=1; \
	exit $$status
