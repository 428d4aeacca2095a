# spare groups, placed after global placement on the grid of spare_grid.tcl. Every input is tied to the group's
# TIELO and every output is open. Cells and tie nets are kept from every later repair, so no stage sizes,
# buffers or removes them, and the detailed placement of the next stage legalizes them.
source flow/spare_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

proc spare_cell {block name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set groups 0
set cells 0
foreach place [spare_grid] {
  lassign $place group x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set tie_low [spare_cell $block ${group}_tielo0 TIELOx1_ASAP7_75t_L $x $y]
  set tie_high [spare_cell $block ${group}_tiehi0 TIEHIx1_ASAP7_75t_L $x [expr {$y + $row_height}]]
  set low_net [odb::dbNet_create $block ${group}_low]
  set high_net [odb::dbNet_create $block ${group}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  incr cells 2

  # two rows of cells, filled from the west
  set cursor [list [expr {$x + [[$tie_low getMaster] getWidth]}] [expr {$x + [[$tie_high getMaster] getWidth]}]]
  foreach {kind master_name count} $::spare_mix {
    if {$kind in {tielo tiehi}} continue
    for {set index 0} {$index < $count} {incr index} {
      set level [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
      set inst [spare_cell $block ${group}_${kind}${index} $master_name [lindex $cursor $level] \
        [expr {$y + $level * $row_height}]]
      lset cursor $level [expr {[lindex $cursor $level] + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low_net
        }
      }
      incr cells
    }
  }
  foreach iterm [concat [$low_net getITerms] [$high_net getITerms]] {
    [$iterm getInst] setDoNotTouch 1
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr groups
}
global_connect
puts "spares: $groups groups of [expr {$cells / $groups}] cells, $cells cells"
