# faults that sign-off plants in a copy of the project and its build. A plant changes one built file in place,
# so these targets run only in such a copy.
PLANT_DB = $(RESULTS)/6_final.odb
PLANT_LOG = $(PLANT_DB).plant.log
.PHONY: plant-layout
plant-layout:
	@test -f $(PLANT_DB) || { echo "plant-layout: FAIL no database $(PLANT_DB)"; exit 1; }
	@PLANT_DB=$(PLANT_DB) $(CHECK_LAYOUT_SHELL) $(PLANT) > $(PLANT_LOG) 2>&1; \
	  status=$$?; grep '^plant: ' $(PLANT_LOG) || tail -5 $(PLANT_LOG); \
	  [ $$status -eq 0 ] && grep -q '^plant: ' $(PLANT_LOG) && ! grep -q '^plant: FAIL' $(PLANT_LOG)

# the netlist of rtl/ written unplaced as the layout's DEF, for a fault that the crossing and structure checks
# judge without a layout
.PHONY: plant-netlist-def
plant-netlist-def: $(NETLIST)
	@PLANT_NETLIST=$(NETLIST) PLANT_DEF=$(FINAL_DEF) $(CHECK_LAYOUT_SHELL) tests/cases/netlist_def.tcl \
	  > $(FINAL_DEF).plant.log 2>&1; \
	  status=$$?; grep '^plant: ' $(FINAL_DEF).plant.log || tail -5 $(FINAL_DEF).plant.log; \
	  [ $$status -eq 0 ] && grep -q '^plant: ' $(FINAL_DEF).plant.log
