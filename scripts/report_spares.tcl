set db_path $::env(SPARE_DB)
if {[file extension $db_path] ne ".odb" || ![file exists $db_path]} {
  # dont_touch is kept in the database alone, so a DEF cannot show it
  puts "FAIL no database $db_path (an .odb is needed)"
  exit 1
}
read_db $db_path
source flow/spare_grid.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set flops_expected [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : "yes"}]
if {$flops_expected ni {yes no}} {
  puts "FAIL SPARE_FLOPS is $flops_expected, not yes or no"
  exit 1
}
set table_path [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : ""}]
set move_limit 3.0
set fail_lines_max 20
set used_lines_max 10

set faults {}
proc fail {message} {
  lappend ::faults $message
}

proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc point_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc box_distance {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  set dx [expr {max($u0 - $x1, 0.0, $x0 - $u1)}]
  set dy [expr {max($v0 - $y1, 0.0, $y0 - $v1)}]
  return [expr {hypot($dx, $dy)}]
}

# nearest group box to a point, as {distance group}
proc nearest_group {x y} {
  set best {inf {}}
  dict for {group box} $::group_boxes {
    set distance [point_distance $x $y $box]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  return $best
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# rows and the expected groups
set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] dy] / $dbu}]
set places [spare_grid]
if {![llength $places]} {
  puts "FAIL the grid gives no spare groups on this database's rows"
  exit 1
}

set cell_mix $::spare_mix
set flop_kinds {}
foreach {kind master_name count} $::spare_flop_mix {
  lappend cell_mix $kind $master_name $count
  lappend flop_kinds $kind
}

# a group is built in two rows, each cell going to the shorter one, so neither row outgrows half the mix's
# width plus its widest cell. The flops stand west of the place, against its box.
set mix_width 0.0
set widest 0.0
foreach {kind master_name count} $::spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL the mix's master $master_name is not in the database's libraries"
    exit 1
  }
  set width [expr {[$master getWidth] / $dbu}]
  set mix_width [expr {$mix_width + $count * $width}]
  set widest [expr {max($widest, $width)}]
}
set group_span [expr {max($::spare_width, $mix_width / 2 + $widest)}]

# spare cells by name
set expected {}
foreach place $places {
  lassign $place group x y
  foreach {kind master_name count} $cell_mix {
    for {set index 0} {$index < $count} {incr index} {
      dict set expected ${group}_${kind}${index} 1
    }
  }
}
set strays {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${::spare_prefix}* $name]} {
    if {![dict exists $expected $name]} {
      lappend strays "$name [[$inst getMaster] getName]"
    }
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

# groups
set group_boxes {}
set group_rows {}
set kind_totals {}
set used {}
foreach place $places {
  lassign $place group x y
  regexp {_(\d+)_(\d+)$} $group -> column level
  scan "$column $level" "%d %d" column level
  set place_box [list $x $y [expr {$x + $group_span}] [expr {$y + 2 * $row_height}]]
  set tie_nets [list ${group}_low ${group}_high]
  foreach {kind pin} {tielo0 L tiehi0 H} {
    set tie [$block findInst ${group}_${kind}]
    if {$tie ne "NULL" && [set iterm [$tie findITerm $pin]] ne "NULL"} {
      lappend tie_nets [net_name [$iterm getNet]]
    }
  }

  set found 0
  set missing {}
  set offset 0.0
  set group_used 0
  set box {}
  set centre_x 0.0
  set centre_y 0.0
  set centres 0
  foreach {kind master_name count} $cell_mix {
    set required [expr {$kind ni $flop_kinds || $flops_expected eq "yes"}]
    for {set index 0} {$index < $count} {incr index} {
      set name ${group}_${kind}${index}
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        if {$required} {
          lappend missing $kind$index
        }
        continue
      }
      incr found
      dict incr kind_totals $kind

      set actual [[$inst getMaster] getName]
      if {$actual ne $master_name} {
        fail "$name is $actual, the mix gives $master_name"
      }
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
      set cell_box [box_um [$inst getBBox]]
      set distance [box_distance $cell_box $place_box]
      set offset [expr {max($offset, $distance)}]
      if {$distance > $move_limit} {
        fail [format "%s stands %.2f um from its group's place (%.2f, %.2f)" $name $distance $x $y]
      }
      if {$kind ni $flop_kinds} {
        lassign $cell_box x0 y0 x1 y1
        set centre_x [expr {$centre_x + ($x0 + $x1) / 2}]
        set centre_y [expr {$centre_y + ($y0 + $y1) / 2}]
        incr centres
      }
      if {$box eq ""} {
        set box $cell_box
      } else {
        lassign $box x0 y0 x1 y1
        lassign $cell_box u0 v0 u1 v1
        set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
      }

      # used: an input off the tie nets, or an output that drives anything
      set uses {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
          if {$net eq "NULL"} {
            fail "$name input $pin is open"
          } elseif {[$net getName] ni $tie_nets} {
            lappend uses "$pin=[$net getName]"
          }
        } elseif {$net ne "NULL"} {
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name eq $name} continue
            if {$kind in {tielo tiehi} && [string match ${group}_* $other_name]} continue
            incr loads
          }
          if {$loads} {
            lappend uses "$pin=[$net getName]"
          }
        }
      }
      if {[llength $uses]} {
        lappend used [list $name $uses]
        incr group_used
      }
    }
  }

  if {!$found} {
    fail "group $group is missing"
    set status missing
  } else {
    foreach cell $missing {
      fail "group $group lacks ${group}_$cell"
    }
    dict set group_boxes $group $box
    set status [expr {[llength $missing] ? "incomplete" : "ok"}]
  }
  set centre [expr {$centres ? [list [expr {$centre_x / $centres}] [expr {$centre_y / $centres}]] : {}}]
  lappend group_rows [list $group $column $level $x $y $centre $found $offset $group_used $status]
}

# pitch between neighbouring grid lines that hold a group: as placed, from the mean centre of the groups on each
# line, and in the grid
set column_centres {}
set level_centres {}
foreach row $group_rows {
  lassign $row group column level x y centre
  if {![llength $centre]} continue
  dict lappend column_centres $column [lindex $centre 0]
  dict lappend level_centres $level [lindex $centre 1]
}

proc line_pitch {values} {
  set pitch 0.0
  for {set index 1} {$index < [llength $values]} {incr index} {
    set pitch [expr {max($pitch, [lindex $values $index] - [lindex $values $index-1])}]
  }
  return $pitch
}

proc line_means {centres} {
  set means {}
  foreach line [lsort -integer [dict keys $centres]] {
    set values [dict get $centres $line]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set column_pitch [line_pitch [line_means $column_centres]]
set level_pitch [line_pitch [line_means $level_centres]]
set grid_column_pitch [line_pitch [lsort -real -unique [lmap place $places {lindex $place 1}]]]
set grid_level_pitch [line_pitch [lsort -real -unique [lmap place $places {lindex $place 2}]]]
foreach {pitch lines} [list $column_pitch "columns as placed" $level_pitch "rows as placed" \
  $grid_column_pitch "columns in the grid" $grid_level_pitch "rows in the grid"] {
  if {$pitch > $::spare_pitch} {
    fail [format "spacing of the %s is %.2f um, over %.1f um" $lines $pitch $::spare_pitch]
  }
}

# coverage: farthest row point from a group, found by halving the merged rows. The distance changes by no more
# than the distance moved, so a piece whose centre plus half diagonal cannot beat the best is dropped.
set bands {}
foreach row [lsort -real -index 0 [lsort -real -index 2 [lsort -real -index 1 $rows]]] {
  lassign $row x0 y0 x1 y1
  if {[llength $bands]} {
    lassign [lindex $bands end] u0 v0 u1 v1
    if {$u0 == $x0 && $u1 == $x1 && abs($v1 - $y0) < 1e-6} {
      lset bands end 3 $y1
      continue
    }
  }
  lappend bands $row
}
set coverage {0.0 {} 0.0 0.0}
if {[dict size $group_boxes]} {
  set pieces $bands
  while {[llength $pieces]} {
    set piece [lindex $pieces end]
    set pieces [lrange $pieces 0 end-1]
    lassign $piece x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign [nearest_group $x $y] distance group
    if {$distance > [lindex $coverage 0]} {
      set coverage [list $distance $group $x $y]
    }
    set reach [expr {hypot($x1 - $x0, $y1 - $y0) / 2}]
    if {$distance + $reach <= [lindex $coverage 0] + 0.01} continue
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend pieces [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]
    } else {
      lappend pieces [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]
    }
  }
}

# registers
set register_worst {0.0 {} {}}
if {[dict size $group_boxes]} {
  foreach inst $registers {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [nearest_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] distance group
    if {$distance > [lindex $register_worst 0]} {
      set register_worst [list $distance [$inst getName] $group]
    }
  }
}

# summary
set cells_per_group 0
set flops_per_group 0
set cells 0
set flops 0
foreach {kind master_name count} $cell_mix {
  set total [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]
  if {$kind in $flop_kinds} {
    incr flops_per_group $count
    incr flops $total
  } else {
    incr cells_per_group $count
    incr cells $total
  }
}
puts "spares: $db_path, flops expected: $flops_expected"
puts [format "spares: %d groups of %d expected, %d cells (%d a group) and %d flops (%d a group) found" \
  [dict size $group_boxes] [llength $places] $cells $cells_per_group $flops $flops_per_group]
puts [format "  %-6s %-24s %9s %6s %8s" kind master "per group" total expected]
foreach {kind master_name count} $cell_mix {
  set total [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]
  set wanted [expr {$kind in $flop_kinds && $flops_expected eq "no" ? "-" : $count * [llength $places]}]
  puts [format "  %-6s %-24s %9d %6d %8s" $kind $master_name $count $total $wanted]
}
puts [format "pitch: %.2f um between grid columns and %.2f um between grid rows as placed, %.2f and %.2f um in the grid" \
  $column_pitch $level_pitch $grid_column_pitch $grid_level_pitch]
puts [format "pitch: limit %.1f um" $::spare_pitch]
lassign $coverage distance group x y
puts [format "coverage: every row point lies within %.2f um of a group (farthest at %.2f, %.2f, from %s)" \
  $distance $x $y $group]
lassign $register_worst distance name group
puts [format "registers: %d, the farthest %s lies %.2f um from %s" [llength $registers] $name $distance $group]
puts "used: [llength $used] spares"
foreach entry [lrange $used 0 [expr {$used_lines_max - 1}]] {
  lassign $entry name uses
  puts "  $name $uses"
}
if {[llength $used] > $used_lines_max} {
  puts "  and [expr {[llength $used] - $used_lines_max}] more, listed in the table"
}
if {[llength $strays]} {
  puts "strays: [llength $strays] cells named $::spare_prefix* outside the grid or the mix, listed in the table"
}

# table
if {$table_path ne ""} {
  file mkdir [file dirname $table_path]
  set table [open $table_path w]
  puts $table "spare groups of $db_path, flops expected: $flops_expected"
  puts $table "place: lower left of the group in the grid (um), placed: centre of its cells other than flops"
  puts $table [format "offset: largest distance of a cell from the place's box, %.2f um by two rows" $group_span]
  puts $table [format "move limit: %.1f um\n" $move_limit]
  puts $table [format "%-12s %6s %5s %8s %8s %8s %8s %5s %6s %4s %s" group column row "place x" "place y" \
    "placed x" "placed y" cells offset used status]
  foreach row $group_rows {
    lassign $row group column level x y centre found offset group_used status
    lassign {- -} placed_x placed_y
    if {[llength $centre]} {
      lassign [lmap value $centre {format %.3f $value}] placed_x placed_y
    }
    puts $table [format "%-12s %6d %5d %8.3f %8.3f %8s %8s %5d %6.2f %4d %s" $group $column $level $x $y \
      $placed_x $placed_y $found $offset $group_used $status]
  }
  puts $table "\nused spares: [llength $used]"
  foreach entry $used {
    puts $table "  [lindex $entry 0] [lindex $entry 1]"
  }
  puts $table "\nstray cells: [llength $strays]"
  foreach stray $strays {
    puts $table "  $stray"
  }
  puts $table "\nfaults: [llength $faults]"
  foreach fault $faults {
    puts $table "FAIL $fault"
  }
  close $table
  puts "table: $table_path"
}

# verdict
foreach fault [lrange $faults 0 [expr {$fail_lines_max - 1}]] {
  puts "FAIL $fault"
}
if {[llength $faults] > $fail_lines_max} {
  puts "FAIL [expr {[llength $faults] - $fail_lines_max}] more faults, listed in the table"
}
if {[llength $faults]} {
  puts "spare-report: failed"
  exit 1
}
puts "spare-report: passed"
