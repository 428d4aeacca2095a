.PHONY: fault-control-send

# the send gate of the control crossing held open, run in the macro clock bench, which must fail on the
# control_send monitor and on nothing else
CONTROL_SEND_DIR = build/faults/control_send_gate_open
CONTROL_SEND_PATCH = tests/cases/control_send_gate_open.patch
CONTROL_SEND_FILES = $(SIM_CELLS) $(SIM_MACROS) $(filter-out rtl/wdu_regs.sv,$(RTL_FILES)) \
  $(CONTROL_SEND_DIR)/rtl/wdu_regs.sv model/wdu_model.sv tb/wdu_macro_monitor.sv tb/wdu_macro_clock_tb.sv
CONTROL_SEND_RUN = +test=registers +seed=3
CONTROL_SEND_LOG = $(CONTROL_SEND_DIR)/registers.log

fault-control-send:
	@rm -rf $(CONTROL_SEND_DIR)
	@mkdir -p $(CONTROL_SEND_DIR)/rtl
	@cp rtl/wdu_regs.sv $(CONTROL_SEND_DIR)/rtl/wdu_regs.sv
	@patch -s --no-backup-if-mismatch -r $(CONTROL_SEND_DIR)/wdu_regs.sv.rej $(CONTROL_SEND_DIR)/rtl/wdu_regs.sv \
	  < $(CONTROL_SEND_PATCH) || { echo "fault-control-send: FAIL $(CONTROL_SEND_PATCH) does not apply"; exit 1; }
	@$(SIMULATE) --top wdu_macro_clock_tb $(CONTROL_SEND_FILES) $(CONTROL_SEND_RUN) > $(CONTROL_SEND_LOG) 2>&1; \
	  status=$$?; \
	  grep -m 3 'CONTROL SEND FAIL' $(CONTROL_SEND_LOG); \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL' $(CONTROL_SEND_LOG) | tail -n 1); \
	  others=$$(grep '^BENCH FAIL \[\|ERROR\|%Error\|CLOCK FAIL' $(CONTROL_SEND_LOG) | grep -v 'CONTROL SEND FAIL\|monitors flagged'); \
	  if [ $$status -eq 0 ] || [ "$$verdict" = "BENCH PASS" ]; then \
	    tail -n 3 $(CONTROL_SEND_LOG); \
	    echo "fault-control-send: FAIL the bench passed with the send gate held open"; exit 1; \
	  elif ! grep -q 'CONTROL SEND FAIL' $(CONTROL_SEND_LOG) || [ -n "$$others" ]; then \
	    echo "$$others" | head -n 5; tail -n 3 $(CONTROL_SEND_LOG); \
	    echo "fault-control-send: FAIL the bench failed, but not on the control_send monitor alone"; exit 1; \
	  fi; \
	  echo "fault-control-send: passed, the bench failed on the control_send monitor"
