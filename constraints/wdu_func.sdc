# clk period in ps: 909, or the faster grade's period from CLK_PERIOD_PS
set clk_period 909
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# functional mode: scan shift and test mode held off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source constraints/wdu_common.sdc
