# a spare flop in each group, once the tree is built, because a dont_touch flop stops the tree builder. It stands
# beside the group's TIELO, which ties its clock and data.
source flow/spare_mix.tcl
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  if {![regexp "^(${::spare_prefix}\\d+_\\d+)_tielo0\$" [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set low_net [[$inst findITerm L] getNet]
  $low_net setDoNotTouch 0
  foreach {kind master_name count} $::spare_flop_mix {
    for {set index 0} {$index < $count} {incr index} {
      set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${group}_${kind}${index}]
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth]}] $y
      $flop setPlacementStatus PLACED
      foreach iterm [$flop getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low_net
        }
      }
      $flop setDoNotTouch 1
      incr flops
    }
  }
  $low_net setDoNotTouch 1
}
global_connect
puts "spares: $flops flops"
