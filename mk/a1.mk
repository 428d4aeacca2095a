# revision A1, the metal-only fix of A0: error counters that stop at 0xFFFF, STATUS error bits that also read 1
# while their counter's copy is there, and ID 0x5744_0002. A1's sources are copies of rtl/, model/ and tb/ with
# every eco/a1/*.patch applied in sorted order (patch -p1, no fuzz); the frozen design keeps reading rtl/.
A1_DIR = build/a1
A1_SRC = $(A1_DIR)/src
A1_SOURCES = $(A1_DIR)/src.done
A1_PATCHES = $(sort $(wildcard eco/a1/*.patch))
A1_INPUTS = $(sort $(wildcard rtl/* model/* tb/*))
# the list as the sub-makes expand it, once the copies exist
A1_RTL_LIST = $$(sort $$(wildcard $(A1_SRC)/rtl/*.sv))

.PHONY: a1-src a1-synth a1-bench a1-xcheck a1-clean a1-force

a1-src: $(A1_SOURCES) design_a1.json

a1-force:

# the patch list, rewritten only when a patch comes or goes, so that a removed patch remakes the copies too
$(A1_DIR)/patches.txt: a1-force
	@mkdir -p $(@D)
	@echo '$(A1_PATCHES)' | cmp -s - $@ || echo '$(A1_PATCHES)' > $@

# the copies are patched in a folder of their own, and only files whose content differs replace the ones in
# build/a1/src, so that synthesis and the simulator redo only what a change reaches
$(A1_SOURCES): $(A1_INPUTS) $(A1_PATCHES) $(A1_DIR)/patches.txt mk/a1.mk
	rm -rf $(A1_DIR)/patched
	mkdir -p $(A1_DIR)/patched
	cp -r rtl model tb $(A1_DIR)/patched
	@for patch in $(A1_PATCHES); do \
	  echo "a1: applying $$patch"; \
	  patch -d $(A1_DIR)/patched -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "a1: FAIL $$patch does not apply to rtl/, model/ and tb/"; rm -rf $(A1_SRC) $@; exit 1; }; \
	done
	mkdir -p $(A1_SRC)
	rsync -r --checksum --delete $(A1_DIR)/patched/ $(A1_SRC)/
	rm -rf $(A1_DIR)/patched
	touch $@

# the design file of the A1 configurations: design.json with its sources, bench and model read from the copies
design_a1.json: design.json mk/a1.mk
	sed -E 's#"(rtl|model|tb)/#"$(A1_SRC)/\1/#g' design.json > $@.tmp
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  other = [p for p in d["files"] + d["bench"]["files"] + [d["model"]] if not p.startswith("$(A1_SRC)/")]; \
	  sys.exit("design_a1.json: not read from $(A1_SRC): " + " ".join(other) if other else 0)' $@.tmp
	mv $@.tmp $@

# A1's netlist in each grade, build/wdu_a1/synth/wdu.v and build/wdu_GRADE_a1/synth/wdu.v, by the synthesis rule
# of tools/tools.mk on A1's RTL; the make it calls decides whether synthesis must run again, and its own netlist is
# left to that rule. The period comes from GRADE alone, not from one exported by a GRADE given to this make.
A1_NETLISTS = build/$(DESIGN)_a1/synth/$(DESIGN).v $(foreach grade,$(GRADES),build/$(DESIGN)_$(grade)_a1/synth/$(DESIGN).v)
a1-synth: $(A1_NETLISTS)
$(filter-out $(NETLIST),$(A1_NETLISTS)): build/%_a1/synth/$(DESIGN).v: $(A1_SOURCES) a1-force
	env -u CLK_PERIOD_PS $(MAKE) --no-print-directory synth GRADE=$(patsubst _%,%,$(patsubst $(DESIGN)%,%,$*)) \
	  BUILD=build/$*_a1 RTL_FILES='$(A1_RTL_LIST)'

# the four-state run after reset on A1's RTL, with the x-check bench as patched for A1's ID
A1_XCHECK_DIR = $(A1_DIR)/checks/xcheck
a1-xcheck: $(A1_SOURCES)
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(A1_XCHECK_DIR) \
	  XCHECK_FILES='$(A1_SRC)/tb/wdu_xcheck_tb.sv $(A1_RTL_LIST) $(MODEL_FILES)'

# the locked bench's runs (SIM_RUNS) on A1's sources, by the bench target of tools/sim.mk in a folder of its own
a1-bench: $(A1_SOURCES)
	$(MAKE) --no-print-directory -f tools/sim.mk bench BENCH_DIR=$(A1_DIR)/bench \
	  SIM_RTL='$(A1_RTL_LIST)' SIM_BENCH='$(addprefix $(A1_SRC)/,$(SIM_BENCH))'

a1-clean:
	rm -rf $(A1_DIR) $(patsubst %/synth/$(DESIGN).v,%,$(A1_NETLISTS))
