# mutant 20 by induction: every lemma of tests/cases/busy_proof_lemmas.sv in one clock edge, taking the earlier
# lemmas as true before and after the edge and the later ones before it, in the environment of the equivalence
# job; then the fault of bitmap_start_enable_only.patch, for which the property must fail from reset. Last, the
# ingress is shown to end no fill sooner than the environment allows, and the fault of
# ingress_holdoff_removed.patch to break that.
PROOF_DIR = build/proofs
PROOF_JOBS ?= 12
PROOF_UNITS = rtl/wdu_fetch.sv rtl/wdu_realign.sv rtl/wdu_expand.sv rtl/wdu_clock_gate.sv rtl/wdu_tile_store.sv \
  rtl/wdu_sram_64x256.sv rtl/wdu_macro_clock_gate.sv
PROOF_MODELS = models/cells/ICGx2_ASAP7_75t_L.sv models/cells/ICGx5_ASAP7_75t_L.sv tests/cases/fakeram7_64x256_free.sv

.PHONY: mutant-induction-20

mutant-induction-20:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/fault/rtl
	$(PYTHON) scripts/lemma_chain.py --out $(PROOF_DIR)/design --lemmas tests/cases/busy_proof_lemmas.sv \
	  --jobs $(PROOF_JOBS) tests/cases/busy_proof_env.sv $(PROOF_UNITS) $(PROOF_MODELS) | tee $(PROOF_DIR)/design.txt
	@grep -q '^PASS all' $(PROOF_DIR)/design.txt
	cp $(PROOF_UNITS) $(PROOF_DIR)/fault/rtl
	patch -s -d $(PROOF_DIR)/fault -p1 < tests/cases/bitmap_start_enable_only.patch
	$(PYTHON) scripts/lemma_chain.py --out $(PROOF_DIR)/fault --lemmas tests/cases/busy_proof_lemmas.sv \
	  --expect-failure tests/cases/busy_proof_env.sv $(addprefix $(PROOF_DIR)/fault/,$(PROOF_UNITS)) $(PROOF_MODELS) \
	  | tee $(PROOF_DIR)/fault.txt
	@grep -q '^PASS' $(PROOF_DIR)/fault.txt
	mkdir -p $(PROOF_DIR)/ingress_fault/rtl
	cp rtl/wdu_ingress.sv $(PROOF_DIR)/ingress_fault/rtl
	patch -s -d $(PROOF_DIR)/ingress_fault -p1 < tests/cases/ingress_holdoff_removed.patch
	-sby -f -d $(PROOF_DIR)/fill_time_prove tests/cases/fill_time.sby prove > $(PROOF_DIR)/fill_time_prove.log 2>&1
	-sby -f -d $(PROOF_DIR)/fill_time_fault tests/cases/fill_time.sby fault > $(PROOF_DIR)/fill_time_fault.log 2>&1
	@grep -h 'DONE' $(PROOF_DIR)/fill_time_prove.log $(PROOF_DIR)/fill_time_fault.log
	@grep -q 'DONE (PASS' $(PROOF_DIR)/fill_time_prove.log && grep -q 'DONE (FAIL' $(PROOF_DIR)/fill_time_fault.log
