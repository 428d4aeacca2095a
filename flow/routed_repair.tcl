source flow/edit.tcl
set block [ord::get_db_block]

# extraction as for sign-off. The technology LEF gives no cut resistance, so the platform's values stand in
# while the layout is extracted.
set tech [ord::get_db_tech]
set rc_file [open $::env(SET_RC_TCL)]
set cut_resistance {}
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  set layer [$tech findLayer $via]
  lappend cut_resistance $layer [$layer getResistance]
  $layer setResistance [expr {$resistance * 1000.0}]
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
foreach {layer resistance} $cut_resistance {
  $layer setResistance $resistance
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# port delays from the routed tree's mean arrival
set ::clock_tree_built 1
foreach clock {clk pclk} {
  unset_input_delay -clock [get_clocks $clock] [all_inputs]
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}
uplevel #0 [list source $::env(TIMING_SDC)]
set_propagated_clock [all_clocks]
puts [format "routed repair: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# the routed clock reaches some registers later than global route estimated, so the last hold misses are
# repaired on the extracted layout, with delay cells, and only the nets of changed cells are routed again. A setup
# miss left after routing is repaired first in the same way, by sizing and threshold-voltage swaps alone, so that
# no routed net gains a buffer.
set margin $::env(ROUTED_HOLD_MARGIN)
set setup_margin $::env(ROUTED_SETUP_MARGIN)
if {[worst_slack -max] < 0 || [worst_slack -min] < $margin} {
  global_route -start_incremental
  set before [snapshot]
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -verbose
  }
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
  puts [format "routed repair: after repair, setup %.1f ps, hold %.1f ps (wires of changed nets estimated)" \
    [worst_slack -max] [worst_slack -min]]
  legalize $before
  set nets [touched_nets $before]
  puts "routed repair: [llength $nets] nets routed again"
  route_changes $nets $::env(REPORTS_DIR)/5_route_hold_drc.rpt
}
