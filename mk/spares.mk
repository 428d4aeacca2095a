# spare cells of a layout: groups, cells by kind, pitch, coverage and used spares. The spare flops come with the
# clock tree, so SPARE_FLOPS=no is given for a placed database.
SPARE_DB ?= $(RESULTS)/6_final.odb
SPARE_FLOPS ?= yes
SPARE_STAGE = $(basename $(notdir $(SPARE_DB)))
SPARE_TABLE ?= $(BUILD)/spares_$(SPARE_STAGE).txt
SPARE_LOG ?= $(BUILD)/spares_$(SPARE_STAGE).log

.PHONY: spare-report

spare-report:
	@test -f $(SPARE_DB) || { echo "FAIL no database $(SPARE_DB)"; echo "spare-report: failed"; exit 1; }
	@mkdir -p $(dir $(SPARE_TABLE)) $(dir $(SPARE_LOG))
	@SPARE_DB=$(SPARE_DB) SPARE_FLOPS=$(SPARE_FLOPS) SPARE_TABLE=$(SPARE_TABLE) $(CHECK_LAYOUT_SHELL) \
	  scripts/report_spares.tcl > $(SPARE_LOG) 2>&1; \
	  status=$$?; \
	  if grep -q '^spare-report: ' $(SPARE_LOG); then sed -n '/^spares: /,$$p' $(SPARE_LOG); \
	  else tail -5 $(SPARE_LOG); echo "spare-report: failed, the report did not finish"; status=1; fi; \
	  exit $$status
