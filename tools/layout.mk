# clock tree: LVT buffers, skew bounded for the port registers, slew for the 60 ps limit at TT
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 35 -max_slew 60

# the wiring check that the metal patch runs on its spliced DEF
WIRING_CHECK = tools/check_wiring.tcl
