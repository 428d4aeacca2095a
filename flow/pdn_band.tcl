source flow/band.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pitch [expr {round(5.4 * $dbu)}]

# in the activation band the M5 to M8 stacks stand on every other M5 strap only, to free M7 tracks
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] in {M6 M7}} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          lappend landings($x,$center_y) $sbox
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set cut [[$via getBottomLayer] getName]
      if {$cut ni {M5 M6 M7}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x < $band_left * $dbu || $x > $band_right * $dbu} continue
      set strap [expr {int(floor(($x - $core_left * $dbu) / double($pitch)))}]
      if {$strap % 2 == 0} continue
      set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      lappend stacks($x,$center_y) $sbox
      if {$cut ne "M5"} {
        set upper($x,$center_y) 1
      }
    }
  }
}
foreach key [array names upper] {
  foreach sbox $stacks($key) {
    odb::dbSBox_destroy $sbox
    incr removed
  }
  if {[info exists landings($key)]} {
    foreach sbox $landings($key) {
      odb::dbSBox_destroy $sbox
    }
  }
}
puts "pdn: $removed stack vias removed from odd M5 straps in the activation band"
