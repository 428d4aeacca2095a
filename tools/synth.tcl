lassign $argv top depth out_dir sdc_file style
set files [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# flops stay LVT, so only the LVT sequential view is read
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# flops must have a scan twin, so only DFFHQN is left to the mapper
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the count by unit keeps the modules apart to name their cells, and is never laid out
if {$style eq "units"} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top -parameter VQ_DEPTH=$depth {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

if {$style eq "units"} {
  synthesize
  write_netlist -flat -paths $out_dir/units.v
  exit
}

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
