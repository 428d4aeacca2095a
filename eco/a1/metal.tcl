set_thread_count $::env(A1_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(A1_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(A1_START_DEF)
set block [ord::get_db_block]

# the list names gates of one tapeout database, so the start layout is held to the list's digest first
source eco/a1/start.tcl
if {![info exists ::env(A1_DIGEST_WRITE)]} {
  start_check $::env(A1_DIGEST)
}
if {[info exists ::env(A1_GUARD_ONLY)]} {
  exit
}
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

# layers of a net's wiring
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# the operations of the patch list. Spares and their tie nets are dont_touch, which only the list's own
# operations lift for a moment.
set touched [dict create]
set removed [dict create]
set added [dict create]
set created {}
set used {}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "a1: no instance $name"
  }
  start_use inst $inst
  return $inst
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "a1: no net $name"
  }
  start_use net $net
  return $net
}

proc with_touch {inst net body} {
  start_use inst $inst
  start_use net $net
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch $inst_kept
  $net setDoNotTouch $net_kept
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [wire_layers $net]
  }
  if {[string match spare_* [$inst getName]]} {
    dict set ::used [$inst getName] [[$inst getMaster] getName]
  }
}

proc create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "a1: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::created $name
}

proc disconnect {inst_name pin} {
  set inst [patch_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "a1: $inst_name/$pin is not connected"
  }
  with_touch $inst $net {
    $iterm disconnect
  }
  dict incr ::removed [$net getName]
}

proc connect {inst_name pin net_name} {
  set inst [patch_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "a1: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [patch_net $net_name]
  with_touch $inst $net {
    $iterm connect $net
  }
  dict lappend ::added $net_name [list $inst_name $pin]
}

proc move {inst_name pin net_name} {
  disconnect $inst_name $pin
  connect $inst_name $pin $net_name
}

# shorthands of the patch lists, each a row of the operations above
proc pin_net {inst_name pin} {
  set net [[[patch_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "a1: $inst_name/$pin is not connected"
  }
  return [$net getName]
}

proc register_net {register index} {
  set prefix "$register\\\[$index\\\]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return [pin_net [$inst getName] QN]
    }
  }
  error "a1: no register $register\[$index\]"
}

proc move_loads {from to} {
  foreach iterm [[patch_net $from] getITerms] {
    if {[$iterm isOutputSignal]} continue
    move [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to
  }
}

proc gate {inst_name inputs output} {
  foreach {pin net} $inputs {
    move $inst_name $pin $net
  }
  if {[[ord::get_db_block] findNet $output] eq "NULL"} {
    create_net $output
  }
  connect $inst_name Y $output
}

# an all-ones detect of up to sixteen register bits: four NOR4 on their inverted outputs, then a 4-input
# cell of the same group
proc detect {group register indexes last output} {
  set inputs {}
  for {set nor 0} {$nor < 4} {incr nor} {
    set pins {}
    foreach pin {A B C D} index [lrange $indexes [expr {4 * $nor}] [expr {4 * $nor + 3}]] {
      if {$index ne ""} {
        lappend pins $pin [register_net $register $index]
      }
    }
    gate ${group}_nor4$nor $pins ${output}_$nor
    lappend inputs [lindex {A B C D} $nor] ${output}_$nor
  }
  gate ${group}_$last $inputs $output
}

set instances_before [llength [$block getInsts]]
source $::env(A1_PATCH)
if {[llength [$block getInsts]] != $instances_before} {
  error "a1: the patch changed the instance count"
}
if {[info exists ::env(A1_DIGEST_WRITE)]} {
  start_write $::env(A1_DIGEST_WRITE) $::env(A1_START_DEF)
  exit
}
start_check_reads $::env(A1_DIGEST)

# nets wired on a held layer keep that wiring. Such a net may gain a load, whose branch alone is routed, but
# may lose none, because its old branch would stay on the freed pin.
set report [open $::env(A1_SCRATCH)/touched.txt w]
set taps {}
dict for {name layers} $touched {
  set upper {}
  foreach layer $layers {
    if {$layer in $held_layers} {
      lappend upper $layer
    }
  }
  set kind route
  if {[llength $upper]} {
    if {[dict exists $removed $name]} {
      error "a1: $name is wired on $upper and loses a pin, so its old branch would stay"
    }
    set kind tap
    lappend taps $name
  }
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $report "$name $kind [join [expr {[llength $layers] ? $layers : {-}}] ,] $length"
}
close $report

# a held net's new loads go on a branch net of their own, which is routed to a pin laid on the held wiring's
# nearest shape on M2 to M5. The splice then joins the branch to the held net.
proc nearest_shape {net x y} {
  set best ""
  set best_distance 1e12
  set reach 100
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4 M5}} continue
    set box [$shape getBox]
    if {max([$box dx], [$box dy]) < 2 * $reach + min([$box dx], [$box dy])} continue
    set horizontal [expr {[$box dx] > [$box dy]}]
    if {$horizontal} {
      set center_x [expr {min(max($x, [$box xMin] + $reach), [$box xMax] - $reach)}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {min(max($y, [$box yMin] + $reach), [$box yMax] - $reach)}]
    }
    set distance [expr {hypot($x - $center_x, $y - $center_y)}]
    if {$distance < $best_distance} {
      if {$horizontal} {
        set best [list [$shape getTechLayer] [expr {$center_x - $reach}] [$box yMin] [expr {$center_x + $reach}] \
          [$box yMax]]
      } else {
        set best [list [$shape getTechLayer] [$box xMin] [expr {$center_y - $reach}] [$box xMax] \
          [expr {$center_y + $reach}]]
      }
      set best_distance $distance
    }
  }
  return $best
}

set report [open $::env(A1_SCRATCH)/branches.txt w]
foreach name $taps {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block a1_branch_[llength $created]]
  lappend created [$branch getName]
  set points {}
  foreach load [dict get $added $name] {
    lassign $load inst_name pin
    set inst [patch_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $inst setDoNotTouch $kept
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
  }
  lassign [nearest_shape $net [lindex $points 0] [lindex $points 1]] layer x0 y0 x1 y1
  set join [odb::dbBTerm_create $branch [$branch getName]_join]
  $join setIoType INPUT
  set pin [odb::dbBPin_create $join]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  dict set touched [$branch getName] {}
  puts $report "[$branch getName] $name [$layer getName] $x0 $y0 $x1 $y1"
}
close $report

# every other net becomes special, its wires fixed shapes that the router works around
proc hold_net {net {special 1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set held_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $held_wire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $held_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  if {$special} {
    $net setSpecial
  }
  return 1
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  incr held [hold_net $net]
}
dict for {name layers} $touched {
  set net [$block findNet $name]
  if {$name in $taps} {
    hold_net $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "a1: [dict size $touched] nets to route ([llength $created] new), $held nets held, [dict size $used] spares used"

# the changed nets on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(A1_SCRATCH)/route_drc.rpt
set unrouted {}
dict for {name layers} $touched {
  if {$name in $taps} continue
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "a1: unrouted after the patch: $unrouted"
}

# the router's markers, less those between a branch's join pin and its held net, which the splice joins
set joins {}
set branch_file [open $::env(A1_SCRATCH)/branches.txt]
foreach line [split [read -nonewline $branch_file] \n] {
  lappend joins [lsort [list net:[lindex $line 0] net:[lindex $line 1]]]
}
close $branch_file
set markers 0
set drc_file [open $::env(A1_SCRATCH)/route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    if {[lsort $sources] ni $joins} {
      incr markers
      puts "a1: router marker between $sources"
    }
  }
}
close $drc_file
if {$markers} {
  error "a1: $markers router markers left"
}

set report [open $::env(A1_SCRATCH)/spares_used.txt w]
dict for {name master} $used {
  puts $report "$name $master"
}
close $report
write_def $::env(A1_SCRATCH)/routed.def
