source flow/band.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pitch [expr {round(5.4 * $dbu)}]

# M5 to M8 stacks and their landing patches, by place
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] in {M6 M7}} {
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          lappend landings($x,$center_y) [list $swire $sbox]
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
      set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      lappend stacks($x,$center_y) [list $swire $sbox $via]
      if {$cut ne "M5"} {
        set upper($x,$center_y) 1
      }
    }
  }
}

# two copies of a six-row stack via, its M8 left whole
proc split_via {block via shift} {
  set name "[$via getName]_split"
  set doubled [$block findVia $name]
  if {$doubled ne "NULL"} {
    return $doubled
  }
  set doubled [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "M8"} {
      odb::dbBox_create $doubled $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      continue
    }
    foreach offset [list -$shift $shift] {
      odb::dbBox_create $doubled $layer [$box xMin] [expr {[$box yMin] + $offset}] [$box xMax] [expr {[$box yMax] + $offset}]
    }
  }
  return $doubled
}

# macro outlines
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {macro_boxes x y} {
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# a stack that pdngen clipped at a grid edge is narrower than the M8 strap, and its shifted copies would
# leave the strap, so it stays whole
proc fits_split {via shift} {
  set top {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M8"} {
      set top [list [$box yMin] [$box yMax]]
    }
  }
  if {$top eq ""} {
    return 1
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "V7"} {
      if {[$box yMin] - $shift < [lindex $top 0] || [$box yMax] + $shift > [lindex $top 1]} {
        return 0
      }
    }
  }
  return 1
}

# M6 runs across the stacks and may be at most 640 nm high, so pdngen builds them six rows high (624 nm
# landings). Every stack that stays is then doubled, 0.912 um apart, which keeps twelve of the fourteen cuts
# that fit under the 1.6 um M8 strap and leaves 288 nm between the two M6 landings.
set shift [expr {round(0.456 * $dbu)}]
set removed 0
set split_count 0
set kept_whole 0
foreach key [array names upper] {
  lassign [split $key ,] x y
  set strap [expr {int(floor(($x - $core_left * $dbu) / double($pitch)))}]
  set in_band [expr {$x >= $band_left * $dbu && $x <= $band_right * $dbu && ![over_macro $macro_boxes $x $y]}]

  # in the activation band the stacks stand on every other M5 strap only, to free M7 tracks, except over the
  # macros, which draw most of the current
  if {$in_band && $strap % 2 == 1} {
    foreach item $stacks($key) {
      odb::dbSBox_destroy [lindex $item 1]
    }
    if {[info exists landings($key)]} {
      foreach item $landings($key) {
        odb::dbSBox_destroy [lindex $item 1]
      }
    }
    incr removed
    continue
  }

  # a stack over a macro stands on a wide strap and has cuts enough, so it stays whole, and its single M6
  # landing leaves tracks for the wires that cross the macro
  set whole [over_macro $macro_boxes $x $y]
  foreach item $stacks($key) {
    if {![fits_split [lindex $item 2] $shift]} {
      set whole 1
    }
  }
  if {$whole} {
    incr kept_whole
    continue
  }

  foreach item $stacks($key) {
    lassign $item swire sbox via
    set center_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire [split_via $block $via $shift] $center_x $center_y $type
  }
  if {[info exists landings($key)]} {
    foreach item $landings($key) {
      lassign $item swire sbox
      set layer [$sbox getTechLayer]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      foreach offset [list -$shift $shift] {
        lassign $box x_min y_min x_max y_max
        odb::dbSBox_create $swire $layer $x_min [expr {$y_min + $offset}] $x_max [expr {$y_max + $offset}] $type
      }
    }
  }
  incr split_count
}
puts "pdn: $removed stacks removed from odd M5 straps in the activation band, $split_count stacks split in two, $kept_whole stacks over macros or clipped at a grid edge kept whole"
