CHECK_DIR = build/checks$(GRADE_SUFFIX)
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
CELL_LIBS = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
MODEL_FILES = $(sort $(wildcard models/macros/*.sv models/cells/*.sv))

.PHONY: targets clock-targets vt-mix

# outline, pins and macros by the floorplan check, then cells, wires and latencies
TARGETS_DEF = $(PLACED_DEF)
TARGETS_DB = $(PLACED_DB)
# hold cells and global-route overflow, against release 1.0's layout: half its 8,311 hold buffers, and its 76 tracks
HOLD_CELLS_MAX = 4150
OVERFLOW_MAX = 76
GLOBAL_ROUTE_LOG = $(BUILD)/logs/asap7/$(DESIGN)/base/5_1_grt.log
BENCH_LOGS = $(wildcard build/bench/*.log build/signoff/$(DESIGN).bench/bench/run.*.log build/signoff/$(CONFIG)/bench/run.*.log)
targets:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan LAYOUT_SHELL='$(CHECK_LAYOUT_SHELL)' PLACED_DB=$(TARGETS_DB) || status=1; \
	$(PYTHON) scripts/check_targets.py --def $(TARGETS_DEF) --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  --lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef) \
	  --sequential-lib $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib) \
	  --slvt-max-pct 25 --top-signal-layer M7 --activation-latency 2 --read-latency-max 4 \
	  --hold-cells-max $(HOLD_CELLS_MAX) --global-route-log $(GLOBAL_ROUTE_LOG) --overflow-max $(OVERFLOW_MAX) \
	  --bench-log $(BENCH_LOGS) || status=1; \
	exit $$status

# skew, insertion and macro clocking need the routed tree and its parasitics
ROUTED_DB = $(RESULTS)/6_final.odb
ROUTED_SPEF = $(RESULTS)/6_final.spef
MACRO_CLOCK_LEAD_MIN_PS = 50
MACRO_CLOCK_LEAD_MAX_PS = 70
clock-targets:
	@mkdir -p $(CHECK_DIR)
	@test -f $(ROUTED_DB) || { echo "clock-targets: FAIL no routed database $(ROUTED_DB), so no clock tree yet"; exit 1; }
	@CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) CHECK_SDC=constraints/wdu_func.sdc \
	  MACRO_CLOCK_LEAD_MIN_PS=$(MACRO_CLOCK_LEAD_MIN_PS) MACRO_CLOCK_LEAD_MAX_PS=$(MACRO_CLOCK_LEAD_MAX_PS) $(CHECK_LAYOUT_SHELL) scripts/check_clock_tree.tcl \
	  > $(CHECK_DIR)/clock_tree.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|clock|  macro)' $(CHECK_DIR)/clock_tree.log || tail -5 $(CHECK_DIR)/clock_tree.log; \
	  exit $$status

# threshold-voltage mix of a layout, and leakage and power by flavour from its sign-off run's power report
VT_MIX_DEF = $(FINAL_DEF)
VT_MIX_POWER = build/signoff/$(CONFIG)/power/instances.tsv
vt-mix:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/vt_mix.py --def $(VT_MIX_DEF) --power $(VT_MIX_POWER) > $(CHECK_DIR)/vt_mix.txt; \
	  status=$$?; cat $(CHECK_DIR)/vt_mix.txt; exit $$status
