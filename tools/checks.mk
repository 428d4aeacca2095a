SIMULATE = poppy sim --threads 3 --build-threads 3
CHECK_LAYOUT_SHELL = $(OPENROAD_EXE) -no_init -threads 3 -exit

.PHONY: xcheck scan-flush macro-clocks

# the rtl from unknown, then from three random two-state starts
XCHECK_DIR = build/checks/xcheck
XCHECK_FILES = tb/wdu_xcheck_tb.sv $(RTL_FILES) $(MODEL_FILES)
XCHECK_SEEDS = 1 2 3
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	for start in unknown $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/start_$$start.log; \
	  options=""; \
	  [ $$start = unknown ] || options="--two-state=random:$$start --two-state-module $(DESIGN)"; \
	  $(SIMULATE) --top wdu_xcheck_tb $$options $(XCHECK_FILES) > $$log 2>&1 || status=1; \
	  grep -q '^XCHECK PASS' $$log || status=1; \
	  echo "start $$start: $$(grep -m4 -E '^(XCHECK|ERROR)' $$log || tail -1 $$log)"; \
	done; \
	exit $$status

# chains traced in the netlist, then flushed in shift mode with cells modelled from Liberty
SCAN_DIR = build/checks$(GRADE_SUFFIX)/scan
SCAN_NETLIST = $(PLACED_NETLIST)
scan-flush:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --lib $(CELL_LIBS) $(MACRO_LIBS) -o $(SCAN_DIR)/chains.txt
	@$(PYTHON) scripts/cell_models.py $(SCAN_NETLIST) --lib $(CELL_LIBS) --models $(MODEL_FILES) -o $(SCAN_DIR)/cells.v
	@$(SIMULATE) --top wdu_scan_tb tb/wdu_scan_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(MODEL_FILES) \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/flush.log 2>&1; \
	  status=$$?; \
	  grep -E '^chain [0-9]+:|^SCAN FLUSH' $(SCAN_DIR)/flush.log || tail -5 $(SCAN_DIR)/flush.log; \
	  grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush.log || exit 1; \
	  exit $$status

# clock edges of each macro against its access cycles in the workload run, counted by the monitors that are bound
# into each macro model
MACRO_CLOCK_DIR = build/checks$(GRADE_SUFFIX)/macro_clocks
MACRO_CLOCK_PERIOD_NS = $(if $(GRADE),0.8,0.909)
MACRO_CLOCK_FILES = $(SIM_FILES) tb/wdu_macro_monitor.sv

macro-clocks:
	@mkdir -p $(MACRO_CLOCK_DIR)
	@$(SIMULATE) --top wdu_tb $(MACRO_CLOCK_FILES) +test=workload +seed=1 +macro_clock_report \
	  +period_ns=$(MACRO_CLOCK_PERIOD_NS) > $(MACRO_CLOCK_DIR)/workload.log 2>&1; \
	  status=$$?; \
	  grep '^MACRO ' $(MACRO_CLOCK_DIR)/workload.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(MACRO_CLOCK_DIR)/workload.log | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q "BENCH FAIL" $(MACRO_CLOCK_DIR)/workload.log; then \
	    tail -5 $(MACRO_CLOCK_DIR)/workload.log; echo "macro-clocks: FAIL the workload run did not pass"; exit 1; \
	  fi; \
	  if [ "$$(grep '^MACRO ' $(MACRO_CLOCK_DIR)/workload.log | sort -u | grep -c ' idle_edges 0$$')" != 10 ]; then \
	    echo "macro-clocks: FAIL not every one of the ten macros reported, or one had idle edges"; exit 1; \
	  fi; \
	  echo "macro-clocks: passed"

# the macro clock bench's runs on rtl/, as sign-off gives them to it as an extra bench. A run passes when its last
# BENCH line is BENCH PASS and no check failed; every failed check of the monitors is shown.
MACRO_BENCH_DIR = build/checks$(GRADE_SUFFIX)/macro_bench
MACRO_BENCH_FILES = $(SIM_CELLS) $(SIM_MACROS) $(RTL_FILES) model/wdu_model.sv tb/wdu_macro_monitor.sv \
  tb/wdu_macro_clock_tb.sv
MACRO_BENCH_RUNS = idle:1 shift:2 registers:3 shift:4
MACRO_BENCH_PERIOD_NS = $(if $(GRADE),0.8,0.909)
.PHONY: macro-clock-bench
macro-clock-bench:
	@mkdir -p $(MACRO_BENCH_DIR)
	@status=0; \
	for run in $(MACRO_BENCH_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(MACRO_BENCH_DIR)/$$test.$$seed.log; \
	  $(SIMULATE) --top wdu_macro_clock_tb $(MACRO_BENCH_FILES) +test=$$test +seed=$$seed \
	    +period_ns=$(MACRO_BENCH_PERIOD_NS) > $$log 2>&1; \
	  exit_status=$$?; \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  grep -m 5 'FAIL' $$log | grep -v '^BENCH FAIL$$'; \
	  if [ $$exit_status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'FAIL' $$log; then \
	    echo "macro-clock-bench: $$test seed $$seed passed"; \
	  else \
	    echo "macro-clock-bench: FAIL $$test seed $$seed, exit $$exit_status, '$$last'"; status=1; \
	  fi; \
	done; \
	exit $$status

# the checks never become the default goal
.DEFAULT_GOAL :=
