read_db $::env(SPARE_DB)
source flow/spare_grid.tcl
set block [ord::get_db_block]
set scratch $::env(SPARE_SCRATCH)
set places [spare_grid]

# one spare of the first group swapped to another size
set group [lindex $places 0 0]
set kind $::env(SPARE_SWAP_KIND)
foreach {name master count} $::spare_mix {
  if {$name eq $kind} {
    set master_name $master
  }
}
set inst [$block findInst ${group}_${kind}0]
set swapped [[ord::get_db] findMaster $::env(SPARE_SWAP_MASTER)]
if {![info exists master_name] || $inst eq "NULL" || $swapped eq "NULL"} {
  puts "spare-faults: no ${group}_${kind}0 or no master $::env(SPARE_SWAP_MASTER) to swap"
  exit 1
}
set original [$inst getMaster]

# the spare is dont_touch, which forbids the swap, so the flag is cleared for it and set again to leave the
# master as the only fault
$inst setDoNotTouch 0
if {![$inst swapMaster $swapped]} {
  puts "spare-faults: [$inst getName] cannot take $::env(SPARE_SWAP_MASTER)"
  exit 1
}
$inst setDoNotTouch 1
write_db $scratch/swapped.odb
set expect [open $scratch/swapped.expect w]
puts $expect "FAIL [$inst getName] is [$swapped getName], the mix gives $master_name"
close $expect
puts "spare-faults: [$inst getName] swapped from [$original getName] to [$swapped getName]"
$inst setDoNotTouch 0
$inst swapMaster $original
$inst setDoNotTouch 1

# a middle group deleted with its tie nets, whose dont_touch would keep their pins connected
set group [lindex $places [expr {[llength $places] / 2}] 0]
set nets [lmap name [list ${group}_low ${group}_high] {$block findNet $name}]
foreach net $nets {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set deleted 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr deleted
  }
}
foreach net $nets {
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
if {!$deleted} {
  puts "spare-faults: group $group has no cells to delete"
  exit 1
}
write_db $scratch/no_group.odb
set expect [open $scratch/no_group.expect w]
puts $expect "FAIL group $group is missing"
close $expect
puts "spare-faults: group $group deleted, $deleted cells"
