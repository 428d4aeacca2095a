DESIGN = wdu
VQ_DEPTH ?= 8
PYTHON ?= python3

# speed grades: the main one at 909 ps, and GRADE=1g25 at 800 ps in build folders and sign-off configurations
# of its own. The constraints take the period from CLK_PERIOD_PS.
GRADES = 1g25
CLK_PERIOD_PS_1g25 = 800
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
export CLK_PERIOD_PS = $(CLK_PERIOD_PS_$(GRADE))
GRADE_SUFFIX = _$(GRADE)
endif
CONFIG = $(DESIGN)$(GRADE_SUFFIX)

BUILD = build/$(CONFIG)
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SCAN_OUTPUTS = scan_out

RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/base
PLACED_DB = $(RESULTS)/3_place.odb
PLACED_DEF = $(BUILD)/placed.def
PLACED_NETLIST = $(BUILD)/placed.v

# the platform overwrites DONT_USE_CELLS, so it is given on the command line. Flops stay LVT, so repair
# may not swap them to their RVT twins.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R
# the faster grade also reads the SLVT views, which only a last setup pass after the clock tree may swap to, and
# keeps the DMA port buffers at their pins
FLOW_DONT_USE_1g25 = *_ASAP7_75t_SL
FLOW_ARGS_1g25 = ASAP7_USE_VT='LVT RVT SLVT' SETUP_SWAP_VT=SL PORT_BUFFERS_AT_PINS='dma_*'
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) \
  DONT_USE_CELLS='$(DONT_USE) $(FLOW_DONT_USE_$(GRADE))' $(FLOW_ARGS_$(GRADE)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: signoff-bench synth floorplan place check-place check-floorplan timing early ci clean

# lock, design, bench, mutant and coverage checks of the sources, in a folder of their own because each run empties its folder
signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).bench -j 8

synth: $(NETLIST) $(SYNTH_DIR)/units.rpt

$(SYNTH_DIR)/units.rpt: $(SYNTH_DIR)/units.v
	$(PYTHON) scripts/unit_cells.py $< > $@
	cat $@

# the flow takes the netlist as its synthesis result, and starts again when its settings or scripts change,
# since it does not follow its hooks itself
$(RESULTS)/1_2_yosys.v: $(NETLIST) constraints/wdu_func.sdc constraints/wdu_common.sdc flow/config.mk $(wildcard flow/*.tcl)
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/wdu_func.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

# the placed database is a file target, so that a whole build from a clean checkout reaches it
place: $(PLACED_DB)
$(PLACED_DB): $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan
	$(FLOW) place
	PLACED_DB=$(PLACED_DB) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_SHELL) flow/write_results.tcl > $(BUILD)/placed.log 2>&1
	$(MAKE) --no-print-directory check-place

check-place:
	PLACED_DB=$(PLACED_DB) $(LAYOUT_SHELL) flow/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check-place)' $(BUILD)/check_place.log; exit $$status

# floorplan targets on the floorplan database, then chains and pins on the placed one
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
check-floorplan:
	CHECK_DB=$(FLOORPLAN_DB) CHECK_STAGE=floorplan $(LAYOUT_SHELL) flow/check_floorplan.tcl
	CHECK_DB=$(PLACED_DB) CHECK_STAGE=place $(LAYOUT_SHELL) flow/check_floorplan.tcl

timing:
	PLACED_DB=$(PLACED_DB) $(LAYOUT_SHELL) flow/report_timing.tcl > $(BUILD)/timing_place.txt 2>&1
	sed -n '/^wns/,/^tns/p;/^ten worst/,$$p' $(BUILD)/timing_place.txt

early: $(PLACED_DEF)
	signoff run signoff/$(CONFIG).toml --early $(PLACED_DEF) --out build/signoff/$(CONFIG).early -j 8

# A1's sources with the bench's runs and the extra benches as sign-off builds them, the four-state run and its
# saturation bench
.PHONY: a1-checks
a1-checks: a1-src eco-kit
	signoff run signoff/$(DESIGN)_a1.toml --only design,bench,coverage --out build/signoff/$(DESIGN)_a1.bench -j 8
	$(MAKE) --no-print-directory a1-xcheck
	$(MAKE) --no-print-directory saturation

# the test command, which stops at the first step that fails. The faster grade is placed and given the early
# sign-off too.
CI_STEPS = signoff-bench tile-store-bench a1-checks synth floorplan place check-floorplan equivalence early $(addprefix placed-,$(GRADES))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=1; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix placed-,$(GRADES))
$(addprefix placed-,$(GRADES)): placed-%:
	$(MAKE) --no-print-directory place check-floorplan early GRADE=$*

# the whole sign-off from a clean checkout, for each grade: the layout to GDS, the command, then the project's own
# checks on the routed design, and the same for the kit-update ECO on that layout. The layouts of two grades are
# built side by side, and then each sign-off runs alone. The project's checks run even when the command fails, and
# every failure is reported. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. GRADE=NAME signs off one
# grade, and GRADE= the main one.
SIGNOFF_GRADES = $(if $(filter command line,$(origin GRADE)),$(or $(GRADE),main),main $(GRADES))
FINAL_NETLIST = $(RESULTS)/6_final.v
.PHONY: signoff signoff-grade $(addprefix layouts-,main $(GRADES))
signoff:
	-$(MAKE) --no-print-directory a1-synth
	-$(MAKE) --no-print-directory -j 2 $(addprefix layouts-,$(SIGNOFF_GRADES))
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$${grade#main} || status=1; \
	done; \
	exit $$status

# each grade's steps run one at a time, since the ECO stops when the frozen layout is missing
$(addprefix layouts-,main $(GRADES)): layouts-%:
	$(MAKE) --no-print-directory -j 1 final GRADE=$(*:main=)
	$(MAKE) --no-print-directory -j 1 eco-layout GRADE=$(*:main=)
	$(MAKE) --no-print-directory -j 1 metal-layout GRADE=$(*:main=)

signoff-grade: final
	@status=0; \
	signoff run signoff/$(CONFIG).toml -j 10 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(FINAL_DEF) TARGETS_DB=$(ROUTED_DB) || status=1; \
	$(MAKE) --no-print-directory clock-targets || status=1; \
	$(MAKE) --no-print-directory macro-clocks || status=1; \
	$(MAKE) --no-print-directory vt-mix || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# layout after placement, each stage from the database of the one before
CTS_DB = $(RESULTS)/4_cts.odb
GLOBAL_ROUTE_DB = $(RESULTS)/5_1_grt.odb
DETAIL_ROUTE_DB = $(RESULTS)/5_route.odb
FINAL_DEF = $(BUILD)/final.def
FINAL_GDS = $(BUILD)/final.gds

.PHONY: cts grt route final layout-report
cts: $(CTS_DB)
$(CTS_DB): $(PLACED_DB) flow/pre_cts.tcl flow/post_cts.tcl
	$(FLOW) do-cts

# global route repairs hold misses only, without padding ends that meet it, since the routed stage repairs hold
# again on extracted wires
GLOBAL_ROUTE_HOLD_MARGIN = -0.1
grt: $(GLOBAL_ROUTE_DB)
$(GLOBAL_ROUTE_DB): $(CTS_DB)
	$(FLOW) do-5_1_grt HOLD_SLACK_MARGIN=$(GLOBAL_ROUTE_HOLD_MARGIN)

route: $(DETAIL_ROUTE_DB)
$(DETAIL_ROUTE_DB): $(GLOBAL_ROUTE_DB)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# sign-off reads the routed layout as DEF and GDS
final: $(FINAL_DEF) $(FINAL_GDS)
$(FINAL_DEF) $(FINAL_GDS) &: $(DETAIL_ROUTE_DB)
	$(FLOW) do-finish
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)

# a small picture of the routed layout, drawn by KLayout from the DEF
PICTURE = runs/$(DESIGN)_layout.png
.PHONY: picture
picture: $(PICTURE)
$(PICTURE): $(FINAL_DEF) scripts/picture.py
	mkdir -p $(dir $@)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(PYTHON) scripts/picture.py > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)
	ls -l $@

# slack at both corners, cells, flavours and clock arrival of a saved stage, such as STAGE=4_cts
STAGE = 4_cts
layout-report:
	STAGE_DB=$(RESULTS)/$(STAGE).odb $(LAYOUT_SHELL) flow/report_layout.tcl > $(BUILD)/report_$(STAGE).txt 2>&1
	STAGE_DB=$(RESULTS)/$(STAGE).odb $(LAYOUT_SHELL) flow/report_clock_slew.tcl >> $(BUILD)/report_$(STAGE).txt 2>&1
	grep -E '^(slow|fast|typical|cells|slvt|clk|pclk|macro) ' $(BUILD)/report_$(STAGE).txt
