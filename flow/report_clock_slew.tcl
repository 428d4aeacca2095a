# clock pin slew at the typical corner, alone in the session
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
    SIMPLE_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$ram.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc constraints/wdu_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layer_rc.tcl
if {[string match {[56]_*} [file tail $::env(STAGE_DB)]] && ![string match 5_1_* [file tail $::env(STAGE_DB)]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(STAGE_DB)]_report.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "typical clock pin slew: worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
