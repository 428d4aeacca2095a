source flow/macro_columns.tcl
source flow/band.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# channels wide enough for a tapped row after the 2 um row halo on each side
set channel 18.0
set east_channel 16.0

proc place_column {macros left bottom top gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {$gap * ([llength $macros] - 1)}]
  foreach inst $macros {
    set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set y [expr {$top - ($top - $bottom - $height) / 2.0 + $gap}]
  foreach inst $macros {
    set y [expr {$y - $gap - [[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY
    $inst setPlacementStatus FIRM
  }
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

# buffer 0 flush with the west edge, buffer 1 beside it, tiles at the east
set buffer0_width [place_column $buffer0 $core_left $core_bottom $core_top $macro_gap]
set buffer1_left [expr {$core_left + $buffer0_width + $channel}]
set buffer1_width [place_column $buffer1 $buffer1_left $core_bottom $core_top $macro_gap]
set tile_width [expr {[[$macro(u_tile0_lo) getMaster] getWidth] / double($dbu)}]
set tile_left [expr {$core_right - $east_channel - $tile_width}]
place_column $tiles $tile_left $core_bottom $core_top $macro_gap

# keep unrelated logic out of the pin channels of the buffer columns
proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
set buffer0_right [expr {$core_left + $buffer0_width}]
set buffer1_right [expr {$buffer1_left + $buffer1_width}]
soft_blockage $buffer0_right $core_bottom $buffer1_left $core_top
soft_blockage $buffer1_right $core_bottom [expr {$buffer1_right + 13.0}] $core_top

# the tile macros bring about 520 pins each out on their east edge, and the read port's logic in the east channel
# crowded the routes into them (global-route overflow of 79 to 96 tracks, all on that edge), so the first 8 um of
# the channel are kept for the pins' wires
set tile_right [expr {$tile_left + $tile_width}]
soft_blockage $tile_right $core_bottom [expr {$tile_right + 8.0}] $core_top

# the tile store's write multiplexers gathered against the west side of the tile column, where every horizontal
# route onto the column must change to M6, and global route overflowed there (77 to 91 tracks in all, with the
# holding register), so the last 4 um before the column are kept free as well
soft_blockage [expr {$tile_left - 4.0}] $core_bottom $tile_left $core_top

# activation pins across the band
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set act_bits 544
set pitch [expr {($band_right - $band_left) / $act_bits}]
for {set bit 0} {$bit < $act_bits} {incr bit} {
  set x [expr {$band_left + ($bit + 0.5) * $pitch}]
  set layer [expr {$bit % 2 ? "M7" : "M5"}]
  place_pin -pin_name "act_in\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "act_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
}

# other pins by interface
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tile_* $name]} {
    lappend east_ports $name
  } elseif {![string match act_* $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# activation ranks within 10 um of their edges
proc rank_region {name pattern left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
    }
  }
}
rank_region rank1 {u_act.rank1_q*} $band_left [expr {$core_top - 7.5}] $band_right $core_top
rank_region rank2 {u_act.rank2_q*} $band_left $core_bottom $band_right [expr {$core_bottom + 7.5}]
