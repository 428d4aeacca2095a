# places of the spare groups: a grid over the rows, anchored inside the westmost and eastmost, southmost and
# northmost rows and divided evenly at no more than spare_pitch. A place that misses the rows moves to the
# nearest free one within a quarter pitch, and one deep in a macro is dropped. The first and last lines then
# fall in the pin channel of the western column and in the strips along the east, south and north edges. The
# spare report measures the pitch as placed.
source flow/spare_mix.tcl
set ::spare_pitch 30.0
set ::spare_inset 6.0
set ::spare_width 7.0

# a place takes a group if both its rows exist over the group's width
proc spare_place_free {rows x y width height} {
  foreach level [list $y [expr {$y + $height}]] {
    set covered 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$level >= $y0 && $level < $y1 && $x >= $x0 && $x + $width <= $x1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# a place beside a macro or a row end moves by up to a quarter pitch, nearest first
proc spare_nearest_free {rows x y width height} {
  set reach [expr {$::spare_pitch / 4.0}]
  set near {}
  foreach row $rows {
    if {[lindex $row 3] >= $y - $reach - $height && [lindex $row 1] <= $y + $reach + 2 * $height} {
      lappend near $row
    }
  }
  if {[spare_place_free $near $x $y $width $height]} {
    return [list $x $y]
  }
  set rows $near
  set best ""
  set best_distance $reach
  for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
    for {set dy [expr {-round($reach / $height) * $height}]} {$dy <= $reach} {set dy [expr {$dy + $height}]} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $best_distance} continue
      if {[spare_place_free $rows [expr {$x + $dx}] [expr {$y + $dy}] $width $height]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_grid {} {
  global spare_pitch spare_inset spare_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set rows {}
  set row_height 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set row_height [expr {[$box dy] / double($dbu)}]
  }
  set x_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]

  set lines {}
  foreach {low high extent} [list $x_min $x_max $spare_width $y_min $y_max [expr {2 * $row_height}]] {
    set first [expr {$low + $spare_inset}]
    set last [expr {$high - $spare_inset - $extent}]
    set steps [expr {int(ceil(($last - $first) / $spare_pitch))}]
    set step [expr {($last - $first) / $steps}]
    set values {}
    for {set index 0} {$index <= $steps} {incr index} {
      lappend values [expr {$first + $index * $step}]
    }
    lappend lines $values
  }
  lassign $lines columns levels

  set places {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set level 0} {$level < [llength $levels]} {incr level} {
      set x [lindex $columns $column]
      set y [lindex $levels $level]
      set y [expr {$y_min + round(($y - $y_min) / $row_height) * $row_height}]
      set place [spare_nearest_free $rows $x $y $spare_width $row_height]
      if {$place eq ""} continue
      lappend places [list [format "%s%02d_%02d" $::spare_prefix $column $level] {*}$place]
    }
  }
  return $places
}
