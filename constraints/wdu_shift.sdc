set clk_period 10000
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# shift mode: scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# shift mode: resets act directly, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/wdu_common.sdc
