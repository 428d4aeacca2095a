# surviving mutants of sign-off's draw: the design with the mutant against the design without it, from reset.
# Each mutant is a patch in tests/cases. Only exit 0 of eqcheck is a proof; 1 gives a trace and 2 is no answer.
MUTANT_DIR = build/mutants
MUTANT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS = $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT RVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
    OA_$(vt)_SS_nldm_211120,$(MUTANT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(MUTANT_LIB_DIR)/$(ram).lib)
MUTANT_UNIT_LIBS = $(filter %_LVT_SS_nldm_220123.lib %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz \
  %/fakeram7_64x256.lib,$(MUTANT_LIBS))
# the units of the proof environment, as mk/proofs.mk lists them
MUTANT_UNIT_FILES = $(PROOF_UNITS)
MUTANT_12_PATCH ?= tests/cases/request_sync_stage1_unreset.patch
MUTANT_20_PATCH ?= tests/cases/busy_value_term_lost.patch

# reference of the unchanged design
$(MUTANT_DIR)/ref/wdu.v: $(RTL_FILES)
	rm -rf $(MUTANT_DIR)/ref
	mkdir -p $(MUTANT_DIR)/ref
	$(SYNTHESIS) ref --threads 4 --top $(DESIGN) -G VQ_DEPTH=$(VQ_DEPTH) --remove-port $(SCAN_OUTPUTS) \
	  $(foreach lib,$(EQCHECK_BOXES),--lib $(lib)) --findings $(MUTANT_DIR)/ref/findings.txt -o $@ \
	  $(foreach model,$(EQCHECK_CELL_MODELS),-v $(model)) $(RTL_FILES) > $(MUTANT_DIR)/ref/ref.log 2>&1

# whole design: $(1) mutant number, $(2) patch
define mutant_whole
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/src $(MUTANT_DIR)/$(1)/synth $(MUTANT_DIR)/$(1)/job/in/lib
	cp -r rtl $(MUTANT_DIR)/$(1)/src
	patch -s -d $(MUTANT_DIR)/$(1)/src -p1 < $(2)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN) $(VQ_DEPTH) $(MUTANT_DIR)/$(1)/synth constraints/wdu_func.sdc netlist \
	  $$(ls $(MUTANT_DIR)/$(1)/src/rtl/*.sv) > $(MUTANT_DIR)/$(1)/synth/synth.log 2>&1
	$(PYTHON) scripts/drop_ports.py $(MUTANT_DIR)/$(1)/synth/$(DESIGN).v $(SCAN_OUTPUTS) > $(MUTANT_DIR)/$(1)/job/in/net.v
	cp -r $(MUTANT_DIR)/$(1)/synth/stages $(MUTANT_DIR)/$(1)/job/in/stages
	cp $(MUTANT_DIR)/ref/wdu.v $(MUTANT_DIR)/$(1)/job/in/ref.v
	cp $(MUTANT_DIR)/ref/wdu.v.boxes $(MUTANT_DIR)/$(1)/job/in/ref.v.boxes
	cp $(MUTANT_LIBS) $(MUTANT_DIR)/$(1)/job/in/lib
	cp tools/mutant_wdu.yaml $(MUTANT_DIR)/$(1)/job/job.yaml
	cd $$(realpath $(MUTANT_DIR)/$(1)/job) && { /usr/bin/time -f '%e s wall' eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  echo "exit $$?" >> eqcheck.log; }
endef

.PHONY: mutant-proof-12 mutant-proof-20
# mutant 12 changes a port from reset, so the check asks for the difference at dma_ready that the record works out
mutant-proof-12: $(MUTANT_DIR)/ref/wdu.v
	$(call mutant_whole,12,$(MUTANT_12_PATCH))
	@grep -E 'Found difference for PO|Verdict|s wall' $(MUTANT_DIR)/12/job/eqcheck.log
	@grep -q '^exit 1$$' $(MUTANT_DIR)/12/job/eqcheck.log && \
	  grep -q 'Found difference for PO: dma_ready ' $(MUTANT_DIR)/12/job/eqcheck.log

# mutant 20: the whole design first, then the fetch, realign, expansion and tile store units in an environment
# that keeps each fill's row counts equal to its byte count and gives a fill the ingress's least duration
mutant-proof-20: $(MUTANT_DIR)/ref/wdu.v
	$(call mutant_whole,20,$(MUTANT_20_PATCH))
	@grep -E 'Verdict|s wall' $(MUTANT_DIR)/20/job/eqcheck.log
	@if grep -q '^exit 0$$' $(MUTANT_DIR)/20/job/eqcheck.log; then echo "mutant 20: whole design proved"; exit 0; fi; \
	rm -rf $(MUTANT_DIR)/20/unit; \
	mkdir -p $(MUTANT_DIR)/20/unit/synth $(MUTANT_DIR)/20/unit/job/in/lib; \
	$(SYNTHESIS) ref --threads 4 --top busy_proof_env --lib $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(MUTANT_LIB_DIR)/fakeram7_64x256.lib --findings $(MUTANT_DIR)/20/unit/findings.txt -o $(MUTANT_DIR)/20/unit/job/in/ref.v \
	  tests/cases/busy_proof_env.sv $(MUTANT_UNIT_FILES) > $(MUTANT_DIR)/20/unit/ref.log 2>&1 || exit 1; \
	$(SYNTHESIS) --top busy_proof_env $(foreach lib,$(MUTANT_UNIT_LIBS),--lib $(lib)) --threads 4 --same-polarity \
	  --dont-use 'SDF*' --stages $(MUTANT_DIR)/20/unit/job/in/stages -o $(MUTANT_DIR)/20/unit/job/in/net.v \
	  tests/cases/busy_proof_env.sv $(patsubst rtl/%,$(MUTANT_DIR)/20/src/rtl/%,$(MUTANT_UNIT_FILES)) \
	  > $(MUTANT_DIR)/20/unit/synth/synth.log 2>&1 || exit 1; \
	cp $(MUTANT_UNIT_LIBS) $(MUTANT_DIR)/20/unit/job/in/lib; \
	cp tools/mutant_busy_env.yaml $(MUTANT_DIR)/20/unit/job/job.yaml; \
	cd $$(realpath $(MUTANT_DIR)/20/unit/job) && { /usr/bin/time -f '%e s wall' eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  echo "exit $$?" >> eqcheck.log; }; \
	grep -E 'Verdict|s wall' eqcheck.log; \
	grep -q '^exit 0$$' eqcheck.log
