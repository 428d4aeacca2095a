set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]

# dma write
set dma_inputs [get_ports {dma_valid dma_kind dma_last dma_data*}]
set_input_delay {*}$clk_ports -max 500 $dma_inputs
set_input_delay {*}$clk_ports -min 0 $dma_inputs
set_output_delay {*}$clk_ports -max 500 [get_ports dma_ready]
set_output_delay {*}$clk_ports -min 0 [get_ports dma_ready]

# tile read
set tile_inputs [get_ports {tile_rd_en tile_rd_addr* tile_release*}]
set tile_outputs [get_ports {tile_rd_valid tile_rd_data* tile_ready*}]
set_input_delay {*}$clk_ports -max 365 $tile_inputs
set_input_delay {*}$clk_ports -min 0 $tile_inputs
set_output_delay {*}$clk_ports -max 365 $tile_outputs
set_output_delay {*}$clk_ports -min 0 $tile_outputs

# activation bus
set_input_delay {*}$clk_ports -max 410 [get_ports act_in*]
set_input_delay {*}$clk_ports -min 0 [get_ports act_in*]
set_output_delay {*}$clk_ports -max 410 [get_ports act_out*]
set_output_delay {*}$clk_ports -min 0 [get_ports act_out*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_ports -max 5000 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs
set_output_delay {*}$pclk_ports -max 5000 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# scan, chains 0 to 14 on clk and chain 15 on pclk
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0 $clk_scan_inputs
set_output_delay {*}$clk_ports -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_ports -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[15]}]

# pclk to clk crossings
set clk_receivers [get_pins {u_regs.u_control_request_sync.stage1_q*/D u_regs.u_status_ack_sync.stage1_q*/D u_regs.enable*/D}]
# the control request and status acknowledge enter two-flop synchronizers, and control_send is held
# while the request is up, so only the skew between these bits is bounded, to one clk period
set_max_delay -from [get_clocks pclk] -to $clk_receivers -ignore_clock_latency $clk_period
# asynchronous crossing, the synchronizers take care of hold
set_false_path -hold -from [get_clocks pclk] -to $clk_receivers

# clk to pclk crossings
set pclk_receivers [get_pins {u_regs.u_control_ack_sync.stage1_q*/D u_regs.u_status_request_sync.stage1_q*/D
  u_regs.status_copy*/D u_regs.fill_error*/D u_regs.read_error*/D u_regs.release_error*/D}]
# the acknowledge and status request enter two-flop synchronizers, and status_held is stable while the
# request is up, so the capture only needs the bits to arrive together, bounded to one clk period
set_max_delay -from [get_clocks clk] -to $pclk_receivers -ignore_clock_latency $clk_period
# asynchronous crossing, the synchronizers and the held snapshot take care of hold
set_false_path -hold -from [get_clocks clk] -to $pclk_receivers

# asynchronous resets
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$clk_ports 0 [get_ports rst_n]
set_input_delay {*}$pclk_ports 0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously and enter the reset synchronizers (in shift mode they reach
# the registers directly), and presetn also a two-flop synchronizer on clk, so their paths are bounded to one clk
# period. The zero input delays above only give the timer a start point for this bound.
set_max_delay -from $reset_inputs -ignore_clock_latency $clk_period
# presetn also reaches the APB outputs through the test-mode select of the pclk reset synchronizer, directly in shift
# mode. In functional mode that select is a library cell whose presetn input case analysis on scan_mode cuts, but
# synthesis does not carry the case value through an instantiated cell, and took the path as one clk period less the
# 5 ns APB output delay, which no path could meet. The path gets the budget of every APB output instead, one pclk
# period less the APB output delay.
set_max_delay -from [get_ports presetn] -to $apb_outputs -ignore_clock_latency $pclk_period
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from $reset_inputs
