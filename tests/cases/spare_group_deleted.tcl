read_db $::env(PLANT_DB)
source flow/spare_grid.tcl
set block [ord::get_db_block]

# a middle group deleted with its tie nets, whose dont_touch would keep their pins connected
set places [spare_grid]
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
  puts "plant: FAIL group $group has no cells to delete"
  exit 1
}
write_db $::env(PLANT_DB)
puts "plant: group $group deleted, $deleted cells"
