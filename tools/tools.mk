SYNTHESIS = gatesyn
space := $(subst ,, )
comma := ,
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_SHELL = $(OPENROAD_EXE) -no_init -threads 8 -exit

# synthesis: the netlist for layout, and a build that keeps units apart for the count
# both read a copy of the RTL, which the equivalence reference reads too, so that an edit to rtl/ during a
# run cannot pair a netlist with other sources
RTL_COPY = $(SYNTH_DIR)/rtl
RTL_COPY_FILES = $(addprefix $(RTL_COPY)/,$(notdir $(RTL_FILES)))
$(NETLIST): $(RTL_FILES) constraints/wdu_func.sdc constraints/wdu_common.sdc tools/synth.tcl
	rm -rf $(RTL_COPY)
	mkdir -p $(RTL_COPY)
	cp $(RTL_FILES) $(RTL_COPY)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN) $(VQ_DEPTH) $(SYNTH_DIR) constraints/wdu_func.sdc netlist $(RTL_COPY_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E 'FLOW-040|Warning' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/units.v: $(NETLIST)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN) $(VQ_DEPTH) $(SYNTH_DIR) constraints/wdu_func.sdc units $(RTL_COPY_FILES) \
	  > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; false)

# equivalence of the placed netlist with the RTL, scan outputs off and the scan controls held at 0
EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*)) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
EQCHECK_BUDGET = 1800
EQCHECK_BOXES = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
# library cells that the RTL instantiates and that no box view holds are read as logic from their models
EQCHECK_CELL_MODELS = $(addprefix models/cells/,AO22x2_ASAP7_75t_L.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv)
.PHONY: equivalence
equivalence: $(PLACED_NETLIST)
	@for file in $(RTL_FILES); do \
	  cmp -s $$file $(RTL_COPY)/$$(basename $$file) || { echo "$$file changed after synthesis"; exit 1; }; \
	done
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTHESIS) ref --threads 8 --top $(DESIGN) -G VQ_DEPTH=$(VQ_DEPTH) --remove-port $(SCAN_OUTPUTS) $(foreach lib,$(EQCHECK_BOXES),--lib $(lib)) \
	  --findings $(EQCHECK_DIR)/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(foreach model,$(EQCHECK_CELL_MODELS),-v $(model)) $(RTL_COPY_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	$(PYTHON) scripts/drop_ports.py $(PLACED_NETLIST) $(SCAN_OUTPUTS) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: $(EQCHECK_BUDGET)" \
	  "report_json: report.json" > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
