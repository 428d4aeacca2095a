# the floorplan stage repairs timing before any stage sets the barred cells, and would swap flops to RVT
set_dont_use $::env(DONT_USE_CELLS)

source flow/scan_twin.tcl
source flow/macro_columns.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}
}

# cells as they stand after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [area $master]}]
}

# rows and sites of the core
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# height from the tallest column with its gaps in whole rows, and one row more because the macros are snapped
# to the 48 nm track grid, which can lift a column that fits exactly out of the core
set column_height 0.0
set column_width 0.0
foreach column $columns {
  set height [expr {$macro_gap * ([llength $column] - 1)}]
  foreach inst $column {
    set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set column_height [expr {max($column_height, $height)}]
  set column_width [expr {$column_width + [[[lindex $column 0] getMaster] getWidth] / double($dbu)}]
}
set rows [expr {int(ceil($column_height / $row_height - 1e-6)) + 1}]
set core_height [expr {$rows * $row_height}]

# width for the starting utilization. The taps come later, so they are estimated as the platform's tapcell
# step sets them: an end cap at both ends of a row segment beside each column, and a tap every 50 um of a row.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_area [area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set tap_area_total 0.0
foreach pass {1 2 3} {
  set core_width [expr {($cell_area + $tap_area_total + $macro_area) / $utilization / $core_height}]
  set taps_per_row [expr {2 * [llength $columns] + ($core_width - $column_width) / 50.0}]
  set tap_area_total [expr {$rows * $taps_per_row * $tap_area}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set aspect [expr {max($core_height, $core_width) / min($core_height, $core_width)}]

# core on the site grid, margins alike on both sides
set core_left [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_bottom [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "outline: die %.3f x %.3f um for the starting utilization" $die_width $die_height]

# the outline is frozen with the RTL, so a later netlist keeps it and only its utilization moves
if {[info exists ::env(FROZEN_DIE_AREA)]} {
  lassign $::env(FROZEN_DIE_AREA) die_width die_height
  set core_right [expr {$die_width - $core_left}]
  if {abs($die_height - $core_top - $core_bottom) > 1e-6} {
    error "outline: the frozen die height $die_height does not fit the tallest macro column"
  }
  set core_width [expr {$core_right - $core_left}]
  set sites [expr {round($core_width / $site_width)}]
  if {abs($sites * $site_width - $core_width) > 1e-6} {
    error "outline: the frozen core width $core_width is not a whole number of sites"
  }
  set aspect [expr {max($core_height, $core_width) / min($core_height, $core_width)}]
}
puts [format "outline: cells %.1f um2 after the scan swap, taps %.1f um2, macros %.1f um2" \
  $cell_area $tap_area_total $macro_area]
puts [format "outline: core %.3f x %.3f um (%d rows, %d sites), %.1f um2, aspect %.3f" \
  $core_width $core_height $rows $sites [expr {$core_width * $core_height}] $aspect]
puts [format "outline: die %.3f x %.3f um, %.1f um2, utilization %.2f%%" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $tap_area_total + $macro_area) / ($core_width * $core_height)}]]
if {$aspect > 1.2} {
  error "outline: core aspect $aspect is over 1.2"
}

# the flow takes the outline as DIE_AREA and CORE_AREA, which exclude CORE_UTILIZATION
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
unset ::env(CORE_UTILIZATION)
