# spare cells of a layout: groups, cells by kind, pitch, coverage and used spares. The spare flops come with the
# clock tree, so SPARE_FLOPS=no is given for a placed database.
SPARE_DB ?= $(RESULTS)/6_final.odb
SPARE_FLOPS ?= yes
SPARE_STAGE = $(basename $(notdir $(SPARE_DB)))
SPARE_TABLE ?= $(BUILD)/spares_$(SPARE_STAGE).txt
SPARE_LOG ?= $(BUILD)/spares_$(SPARE_STAGE).log
SPARE_SCRATCH = build/spares_scratch/$(CONFIG)_$(SPARE_STAGE)
SPARE_SWAP_KIND = nand2
SPARE_SWAP_MASTER = NAND2x1p5_ASAP7_75t_L

.PHONY: spare-report spare-report-fault

spare-report:
	@test -f $(SPARE_DB) || { echo "FAIL no database $(SPARE_DB)"; echo "spare-report: failed"; exit 1; }
	@mkdir -p $(dir $(SPARE_TABLE)) $(dir $(SPARE_LOG))
	@SPARE_DB=$(SPARE_DB) SPARE_FLOPS=$(SPARE_FLOPS) SPARE_TABLE=$(SPARE_TABLE) $(CHECK_LAYOUT_SHELL) \
	  scripts/report_spares.tcl > $(SPARE_LOG) 2>&1; \
	  status=$$?; \
	  if grep -q '^spare-report: ' $(SPARE_LOG); then sed -n '/^spares: /,$$p' $(SPARE_LOG); \
	  else tail -5 $(SPARE_LOG); echo "spare-report: failed, the report did not finish"; status=1; fi; \
	  exit $$status

# two faulty copies of SPARE_DB, each of which the report must fail with the line the copy expects, while the
# database itself passes
spare-report-fault:
	@test -f $(SPARE_DB) || { echo "spare-report-fault: FAIL no database $(SPARE_DB)"; exit 1; }
	@rm -rf $(SPARE_SCRATCH)
	@mkdir -p $(SPARE_SCRATCH)
	@SPARE_DB=$(SPARE_DB) SPARE_SCRATCH=$(SPARE_SCRATCH) SPARE_SWAP_KIND=$(SPARE_SWAP_KIND) \
	  SPARE_SWAP_MASTER=$(SPARE_SWAP_MASTER) $(CHECK_LAYOUT_SHELL) scripts/spare_faults.tcl \
	  > $(SPARE_SCRATCH)/faults.log 2>&1 \
	  || { tail -5 $(SPARE_SCRATCH)/faults.log; echo "spare-report-fault: failed"; exit 1; }
	@grep '^spare-faults: ' $(SPARE_SCRATCH)/faults.log
	@status=0; \
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(SPARE_DB) SPARE_TABLE=$(SPARE_SCRATCH)/good.txt \
	  SPARE_LOG=$(SPARE_SCRATCH)/good.log > /dev/null 2>&1 \
	  && tail -1 $(SPARE_SCRATCH)/good.log | grep -qx 'spare-report: passed' \
	  && echo "spare-report-fault: $(SPARE_DB) passes" \
	  || { echo "spare-report-fault: FAIL $(SPARE_DB) does not pass, see $(SPARE_SCRATCH)/good.log"; status=1; }; \
	for fault in no_group swapped; do \
	  if $(MAKE) --no-print-directory spare-report SPARE_DB=$(SPARE_SCRATCH)/$$fault.odb \
	    SPARE_TABLE=$(SPARE_SCRATCH)/$$fault.txt SPARE_LOG=$(SPARE_SCRATCH)/$$fault.log > /dev/null 2>&1; then \
	    echo "spare-report-fault: FAIL the report passes $$fault.odb"; status=1; \
	  elif grep -qxF -f $(SPARE_SCRATCH)/$$fault.expect $(SPARE_SCRATCH)/$$fault.txt; then \
	    echo "spare-report-fault: $$fault.odb fails with '$$(cat $(SPARE_SCRATCH)/$$fault.expect)'"; \
	  else \
	    echo "spare-report-fault: FAIL $$fault.odb fails without '$$(cat $(SPARE_SCRATCH)/$$fault.expect)'"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "spare-report-fault: passed" || echo "spare-report-fault: failed"; \
	exit $$status
