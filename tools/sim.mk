SIM_RTL    ?= $(wildcard rtl/*.sv)
SIM_MACROS ?= $(wildcard models/macros/*.sv)
SIM_CELLS  ?= $(wildcard models/cells/*.sv)
SIM_BENCH  := model/wdu_model.sv tb/wdu_tb.sv
SIM_FILES  := $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)
SIM_TOP    := wdu_tb
PERIOD_NS  ?= 0.909
THREADS    ?= 3

# one plusargs entry a line; spaces inside an entry are written as ~
SIM_RUNS ?= \
  +test=workload~+seed=1~+verilator+quiet \
  +test=density~+seed=2~+verilator+quiet \
  +test=pointer~+seed=3~+verilator+quiet \
  +test=tail~+seed=4~+verilator+quiet \
  +test=malformed~+seed=5~+verilator+quiet \
  +test=sparse~+seed=6~+verilator+quiet \
  +test=stress~+seed=7~+verilator+quiet \
  +test=tileport~+seed=8~+verilator+quiet \
  +test=regs~+seed=9~+verilator+quiet \
  +test=resets~+seed=10~+verilator+rand+reset+1~+verilator+quiet \
  +test=resets~+seed=10~+verilator+rand+reset+2~+verilator+quiet \
  +test=reset_sweep~+seed=11~+verilator+quiet \
  +test=reset_phase~+seed=12~+verilator+quiet \
  +test=resets~+seed=12~+verilator+rand+reset+2~+verilator+seed+22~+verilator+quiet \
  +test=resets~+seed=13~+verilator+rand+reset+2~+verilator+seed+23~+verilator+quiet \
  +test=resets~+seed=14~+verilator+rand+reset+2~+verilator+seed+24~+verilator+quiet \
  +test=reset_phase~+seed=14~+verilator+rand+reset+2~+verilator+seed+25~+verilator+quiet \
  +test=reset_sweep~+seed=16~+verilator+rand+reset+2~+verilator+seed+26~+verilator+quiet

# runs that must fail, with the message each must fail with: a reset one cycle
# below the minimum of four
SHORT_RESET_RUN := +test=resets~+seed=10~+reset_cycles=3~+verilator+quiet
SHORT_RESET_MSG := rst_n held low for 3 clk cycles, the minimum is 4

BENCH_DIR := build/bench
SIM_DIR   := build/sim

.PHONY: bench sim bench-build bench-short-reset

bench-build: $(BENCH_DIR)/obj_dir/$(SIM_TOP)

$(BENCH_DIR)/obj_dir/$(SIM_TOP): $(SIM_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) --Mdir $(BENCH_DIR)/obj_dir -o $(SIM_TOP) $(abspath $(SIM_FILES)) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: bench-build
	@pass=0; fail=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); \
	  name=$$(echo $$run | tr '~' '\n' | sed 's/^+//' | grep -v verilator | paste -sd, -); \
	  log=$(BENCH_DIR)/$$name.log; \
	  t0=$$(date +%s.%N); \
	  ./$(BENCH_DIR)/obj_dir/$(SIM_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-40s %s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

bench-short-reset: bench-build
	@args=$$(echo '$(SHORT_RESET_RUN)' | tr '~' ' '); \
	log=$(BENCH_DIR)/short-reset.log; \
	./$(BENCH_DIR)/obj_dir/$(SIM_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	grep -h '^BENCH FAIL \[' $$log | head -n 4; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q '$(SHORT_RESET_MSG)' $$log; then \
	  echo "$$args: failed as required"; \
	else \
	  echo "$$args: did not fail with '$(SHORT_RESET_MSG)'"; exit 1; \
	fi

$(SIM_DIR)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

sim: $(SIM_DIR)/files.f
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); \
	  seed=$$(echo $$run | tr '~' '\n' | sed -n 's/^+seed=//p'); \
	  name=$$(echo $$run | tr '~' '\n' | sed 's/^+//' | grep -v verilator | paste -sd, -); \
	  log=$(SIM_DIR)/$$name.log; \
	  poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $${seed:-1} --threads 1 --build-threads $(THREADS) \
	    $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | grep 'BENCH' | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL" $$log; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-40s %s  %s\n' "$$name" $$verdict "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# the tile store alone against arrays that read in any cycle: data of every read, the drain never held by a read, and
# 64-cycle tiles for the arrays that must get them
TILE_UNIT_DIR  ?= build/tile_unit
TILE_UNIT_RTL  ?= rtl/wdu_tile_store.sv
TILE_UNIT_RUNS := array=sample~gap=0 array=once~gap=0 array=short~gap=0 array=short~gap=10 array=hold~gap=0 array=late~gap=0 array=late~gap=20 \
                  array=random~gap=0 array=random~gap=10 array=random~gap=40

.PHONY: tile-store-bench
tile-store-bench:
	mkdir -p $(TILE_UNIT_DIR)
	printf '%s\n' $(abspath tests/cases/tile_store_tb.sv $(TILE_UNIT_RTL) rtl/wdu_sram_64x256.sv rtl/wdu_clock_gate.sv \
	  rtl/wdu_macro_clock_gate.sv $(SIM_MACROS) $(SIM_CELLS)) > $(TILE_UNIT_DIR)/files.f
	@status=0; \
	for run in $(TILE_UNIT_RUNS); do \
	  for seed in 1 2 3; do \
	    args="+$$(echo $$run | sed 's/~/ +/g')"; \
	    poppy sim -f $(TILE_UNIT_DIR)/files.f --top tile_store_tb --seed $$seed --threads 1 --build-threads $(THREADS) \
	      $$args +seed=$$seed > $(TILE_UNIT_DIR)/run.log 2>&1; \
	    exit_status=$$?; \
	    grep -h '^array\|^ERROR' $(TILE_UNIT_DIR)/run.log | head -n 4; \
	    if [ $$exit_status -ne 0 ] || ! grep -q '^UNIT PASS$$' $(TILE_UNIT_DIR)/run.log; then \
	      echo "tile-store-bench: FAIL $$args +seed=$$seed, exit $$exit_status"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
