read_db $::env(PLANT_DB)
source flow/spare_grid.tcl
set block [ord::get_db_block]

# the first NAND2 of the first group given the next size up. The spare is dont_touch, which forbids the swap,
# so the flag is cleared for it and set again, to leave the master as the only change.
set group [lindex [spare_grid] 0 0]
set inst [$block findInst ${group}_nand20]
set master [[ord::get_db] findMaster NAND2x1p5_ASAP7_75t_L]
if {$inst eq "NULL" || $master eq "NULL"} {
  puts "plant: FAIL no ${group}_nand20 or no NAND2x1p5_ASAP7_75t_L"
  exit 1
}
set original [[$inst getMaster] getName]
$inst setDoNotTouch 0
if {![$inst swapMaster $master]} {
  puts "plant: FAIL [$inst getName] cannot take [$master getName]"
  exit 1
}
$inst setDoNotTouch 1
write_db $::env(PLANT_DB)
puts "plant: [$inst getName] resized from $original to [$master getName]"
