.PHONY: saturation saturation-netlist

# the A1 error counters flooded to 0xFFFF, held there, and cleared by rst_n; each run's log is in SATURATION_DIR
SATURATION_DIR = build/checks$(GRADE_SUFFIX)/saturation
SATURATION_BENCH = eco/a1/wdu_saturation_tb.sv
SATURATION_PERIOD_NS = $(if $(GRADE),0.8,0.909)
SATURATION_MODELS = $(sort $(wildcard models/cells/*.sv models/macros/*.sv))
SATURATION_A1_RTL = $(sort $(wildcard build/a1/src/rtl/*.sv))
SATURATION_NETLIST ?= build/$(DESIGN)$(GRADE_SUFFIX)_a1/synth/$(DESIGN).v
SATURATION_SIM = $(SIMULATE) --top wdu_saturation_tb --seed 1 +period_ns=$(SATURATION_PERIOD_NS)

# last BENCH line of a log, and the run's verdict: exit 0 with BENCH PASS last and no failed check
saturation_last = $$(grep '^BENCH' $(1) | tail -n 1)
define saturation_verdict
grep '^BENCH FAIL \[' $(1) | head -n 20; \
echo "saturation: $(2): exit $$status, '$(call saturation_last,$(1))', $$(printf %.2f $$(echo "$$(date +%s.%N) - $$start" | bc)) s"; \
[ $$status -eq 0 ] && [ "$(call saturation_last,$(1))" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1)
endef

saturation: build/a1/src.done
	@mkdir -p $(SATURATION_DIR)
	@start=$$(date +%s.%N); \
	$(SATURATION_SIM) $(SATURATION_MODELS) $(SATURATION_A1_RTL) $(SATURATION_BENCH) > $(SATURATION_DIR)/a1_rtl.log 2>&1; \
	status=$$?; \
	$(call saturation_verdict,$(SATURATION_DIR)/a1_rtl.log,A1 RTL)

# cells modelled from Liberty as scan-flush does, macros and the instantiated cells from their models
saturation-netlist:
	@test -f "$(SATURATION_NETLIST)" || { echo "saturation-netlist: FAIL no netlist $(SATURATION_NETLIST)"; exit 1; }
	@mkdir -p $(SATURATION_DIR)
	@$(PYTHON) scripts/cell_models.py $(SATURATION_NETLIST) --lib $(CELL_LIBS) --models $(MODEL_FILES) \
	  -o $(SATURATION_DIR)/netlist_cells.v
	@start=$$(date +%s.%N); \
	$(SATURATION_SIM) $(SATURATION_NETLIST) $(SATURATION_DIR)/netlist_cells.v $(MODEL_FILES) $(SATURATION_BENCH) \
	  > $(SATURATION_DIR)/netlist.log 2>&1; \
	status=$$?; \
	$(call saturation_verdict,$(SATURATION_DIR)/netlist.log,$(SATURATION_NETLIST))
