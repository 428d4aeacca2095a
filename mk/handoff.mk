# the views are those of the kit-update ECO, and the frozen layout is handed off by setting these to
# build/wdu/results/asap7/wdu/base/6_final.*, build/wdu/final.* and the platform's rcx_patterns.rules and setRC.tcl
HANDOFF_DB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(ECO_DIR)/final.def
HANDOFF_GDS ?= $(ECO_DIR)/final.gds
HANDOFF_NETLIST ?= $(ECO_RESULTS)/6_final.v
HANDOFF_RCX_RULES ?= $(ECO_KIT)/rcx_patterns.rules
HANDOFF_SET_RC_TCL ?= $(ECO_KIT)/setRC.tcl
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SHELL = $(OPENROAD_EXE) -no_init -threads 4 -exit
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SET_RC_TCL=$(HANDOFF_SET_RC_TCL)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff
# the ECO does not build the frozen layout, so a clean checkout gets it from make final first
handoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/check.txt
	@ls -l $(HANDOFF_VIEWS)

# the read-back of every view against the database, kept only when it passes
$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SET_RC_TCL) flow/handoff_check.tcl
	$(HANDOFF_ENV) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(HANDOFF_SHELL) flow/handoff_check.tcl > $(HANDOFF_LOGS)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|handoff|design|def|lef|lib|spef|verilog)' $(HANDOFF_LOGS)/check.log \
	  || tail -20 $(HANDOFF_LOGS)/check.log; exit $$status
	grep -E '^(design|lef|lib|spef|verilog|handoff)' $(HANDOFF_LOGS)/check.log > $@

# the layout as streamed for sign-off, held to the DEF's cells and outline
define HANDOFF_GDS_CHECK
import collections, re, sys
import klayout.db
gds, def_file, design = sys.argv[1:]
layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL gds: top cells {tops[:5]}, not {design} alone")
top = layout.top_cell()
placed = collections.Counter(inst.cell.name for inst in top.each_inst() if not inst.cell.name.upper().startswith("VIA"))
with open(def_file) as text:
    body = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", body, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", body, re.M).groups()]
section = body[body.index("\nCOMPONENTS "):body.index("\nEND COMPONENTS")]
listed = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", section, re.M))
box = top.dbbox()
print(f"gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {sum(placed.values())} cells of {len(placed)} masters")
faults = []
if abs(box.width() - die[0]) > 1e-3 or abs(box.height() - die[1]) > 1e-3:
    faults.append(f"outline {box.width()} x {box.height()}, DEF {die[0]} x {die[1]}")
if placed != listed:
    faults.append(f"cells differ from the DEF's for {sorted(set(placed.items()) ^ set(listed.items()))[:6]}")
for fault in faults:
    print("FAIL gds:", fault)
sys.exit(1 if faults else 0)
endef
export HANDOFF_GDS_CHECK

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS) $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $@.tmp
	$(PYTHON) -c "$$HANDOFF_GDS_CHECK" $@.tmp $(HANDOFF_DEF) $(DESIGN) > $(HANDOFF_LOGS)/gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/gds.log; exit $$status
	mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DB) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_LEF=$@.tmp $(HANDOFF_SHELL) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/lef.log; false)
	mv $@.tmp $@

# the netlist written here must hold the same cells as the flow's own
HANDOFF_INSTANCES = sed -n 's/^ \([A-Za-z0-9_]*\) \([^ ]*\) *(.*/\1 \2/p'
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DB) $(HANDOFF_NETLIST) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_VERILOG=$@.tmp $(HANDOFF_SHELL) flow/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/netlist.log; false)
	$(HANDOFF_INSTANCES) $@.tmp | sort > $(HANDOFF_LOGS)/instances.written
	$(HANDOFF_INSTANCES) $(HANDOFF_NETLIST) | sort > $(HANDOFF_LOGS)/instances.flow
	@test -s $(HANDOFF_LOGS)/instances.written || { echo "FAIL verilog: no instances written"; exit 1; }
	@cmp -s $(HANDOFF_LOGS)/instances.written $(HANDOFF_LOGS)/instances.flow || { \
	  echo "FAIL verilog: instances differ from $(HANDOFF_NETLIST)"; \
	  diff $(HANDOFF_LOGS)/instances.written $(HANDOFF_LOGS)/instances.flow | head -10; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DB) $(HANDOFF_RCX_RULES) $(HANDOFF_SET_RC_TCL) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$@.tmp \
	  $(HANDOFF_SHELL) flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/spef_$*.log; false)
	mv $@.tmp $@

# each mode's constraints written out by the timer at the slow corner, then read alone, which must give the
# same worst slacks
HANDOFF_SDC_ENV = $(HANDOFF_ENV) HANDOFF_CORNER=ss HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_ss.spef
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc constraints/$(DESIGN)_common.sdc $(HANDOFF_DB) \
  $(HANDOFF_DIR)/$(DESIGN)_ss.spef flow/handoff_sdc.tcl flow/handoff_libraries.tcl
	$(HANDOFF_SDC_ENV) HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$@.tmp $(HANDOFF_SHELL) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; false)
	@if grep -nE '(^|[[:space:];[{])source[[:space:]]' $@.tmp; then echo "FAIL sdc: $*: sources a file"; exit 1; fi
	$(HANDOFF_SDC_ENV) HANDOFF_SDC_IN=$@.tmp $(HANDOFF_SHELL) flow/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*_alone.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/sdc_$*_alone.log; false)
	@grep '^worst slack' $(HANDOFF_LOGS)/sdc_$*.log > $(HANDOFF_LOGS)/slack_$*.mode
	@grep '^worst slack' $(HANDOFF_LOGS)/sdc_$*_alone.log > $(HANDOFF_LOGS)/slack_$*.alone
	@test -s $(HANDOFF_LOGS)/slack_$*.mode || { echo "FAIL sdc: $*: no slack reported"; exit 1; }
	@cmp -s $(HANDOFF_LOGS)/slack_$*.mode $(HANDOFF_LOGS)/slack_$*.alone || { echo "FAIL sdc: $*: slack differs"; \
	  paste $(HANDOFF_LOGS)/slack_$*.mode $(HANDOFF_LOGS)/slack_$*.alone; exit 1; }
	@sed 's/^/sdc $*: /' $(HANDOFF_LOGS)/slack_$*.mode
	mv $@.tmp $@

# write_timing_model counts an input's driving cell into every arc, the clock port's too, so the models are
# written without them
$(HANDOFF_DIR)/timing_model.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	sed '/^set_driving_cell .*[^\\]$$/d' $< > $@.tmp
	@if grep -n set_driving_cell $@.tmp; then echo "FAIL sdc: set_driving_cell left in $@"; exit 1; fi
	mv $@.tmp $@

# one session a corner: with several loaded, the fast model takes the slow clock-to-output
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/timing_model.sdc \
  flow/handoff_model.tcl flow/handoff_libraries.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/timing_model.sdc HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_LIB=$@.tmp \
	  $(HANDOFF_SHELL) flow/handoff_model.tcl > $(HANDOFF_LOGS)/lib_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/lib_$*.log; false)
	mv $@.tmp $@

# files that the ECO's steps write beside their targets
$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
	@test -f $@
$(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/setRC.tcl: $(ECO_KIT)/banned.txt
	@test -f $@
