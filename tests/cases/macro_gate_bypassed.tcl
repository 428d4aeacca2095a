read_db $::env(PLANT_DB)
set block [ord::get_db_block]

# the clock pin of the first tile macro taken off its gate and hung on the gate's own clock net, which changes
# no function. Macro, gate and nets may be dont_touch, so the flags are cleared for the edit.
set macro ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "plant: FAIL no fakeram7_64x256 macro"
  exit 1
}
set clock_pin [$macro findITerm clk]
set gated [$clock_pin getNet]
set driver [$gated getFirstOutput]
if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
  puts "plant: FAIL the clock pin of [$macro getName] is not driven by a clock gate"
  exit 1
}
set gate [$driver getInst]
set tree [[$gate findITerm CLK] getNet]
foreach object [list $macro $gated $tree] {
  $object setDoNotTouch 0
}
$clock_pin disconnect
$clock_pin connect $tree
write_db $::env(PLANT_DB)
puts "plant: clock pin of [$macro getName] moved from [$gated getName] ([$gate getName]) to [$tree getName]"
