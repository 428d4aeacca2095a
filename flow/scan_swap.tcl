source flow/scan_twin.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop but the reset synchronizers and the first synchronizer stages becomes a scan flop
# the scan flop has two more pins, so it replaces the flop under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master [scan_twin $inst]
  if {$master eq "NULL"} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# the replaced flops lose their exceptions in the timer, so the constraints are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
