set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints again, now against the built tree, so that port delays count from its mean arrival. The port
# delays read with the placement count from the clock source and would stay beside the new ones.
set ::clock_tree_built 1
foreach clock {clk pclk} {
  unset_input_delay -clock [get_clocks $clock] [all_inputs]
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}
uplevel #0 [list source $::env(TIMING_SDC)]
estimate_parasitics -placement

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# nets of the ungated clk tree, with the arrival at their driver and its place
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend found [list $next [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
      lappend queue $next
    }
  }
  return $found
}

# the clk taps nearest to a pin whose arrival lies in the window, nearest first, leaving out the macro branches
proc near_taps {taps pin target} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$arrival < $target - 120.0 || $arrival > $target - 15.0} continue
    if {[regexp {^(west_macro|u_[a-z0-9_]+_clock)} [$net getName]]} continue
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  return [lmap tap [lrange [lsort -integer -index 0 $nearest] 0 7] {lindex $tap 1}]
}

# the input of the buffer is moved to each tap in turn, and stays on the one that comes closest to the target
proc best_tap {inst buffer nets target} {
  set input [$buffer findITerm A]
  set best ""
  foreach net $nets {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set miss [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  $input disconnect
  $input connect $best
}

proc mean_arrival {insts} {
  estimate_parasitics -placement
  set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/clk] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# a buffer at the clock pin of a macro, fed from the given net
proc macro_buffer {inst net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [lindex [split [$inst getName] .] 1]
  $pin connect $net
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  return [[[$pin getNet] getFirstOutput] getInst]
}

# each macro gets a buffer at its clock pin so that it is clocked macro_lead ahead of the registers, which
# covers the macros' 50 ps hold time without hold buffers
set macro_lead 60.0
set target [expr {[register_mean] - $macro_lead}]
set taps [tree_nets [[$block findBTerm clk] getNet]]
set macro_buffers {}
source flow/macro_columns.tcl

# the tree has no early taps near the west columns, so they hang on a branch of their own from the root
# buffer, a driver at their middle behind as many delay buffers as the target takes
lassign [lindex [lsort -real -index 1 $taps] 0] root_net root_arrival root_x
set west [concat $buffer0 $buffer1]
set loads {}
set pin_y 0.0
foreach inst $west {
  set buffer [macro_buffer $inst $root_net]
  lappend macro_buffers $inst $buffer
  lappend loads [get_pins [$buffer getName]/A]
  set pin_y [expr {$pin_y + [lindex [[$inst findITerm clk] getAvgXY] 2] / double($dbu) / [llength $west]}]
}
set branch_x [expr {$root_x / double($dbu)}]
insert_buffer -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L -location [list $branch_x $pin_y] \
  -buffer_name west_macro_clock_buffer -net_name west_macro_clock
set head [[[[[lindex $macro_buffers 1] findITerm A] getNet] getFirstOutput] getInst]
set branch [list $head]
set miss [expr {$target - [mean_arrival $west]}]
set stage_delay 20.0
while {$miss > $stage_delay / 2.0 && [llength $branch] < 8} {
  insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $branch_x $pin_y] -buffer_name west_macro_delay -net_name west_macro_delay
  set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
  lappend branch $head
  set next_miss [expr {$target - [mean_arrival $west]}]
  set stage_delay [expr {$miss - $next_miss}]
  set miss $next_miss
}
foreach buffer $branch {
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "cts: west macro branch of %d buffers, %.1f ps from the target" [llength $branch] $miss]

# the tiles take the tap of the tree that comes closest to the target
foreach inst $tiles {
  set pin [$inst findITerm clk]
  set nets [near_taps $taps $pin $target]
  if {![llength $nets]} {
    error "cts: no tap for [$inst getName]"
  }
  set buffer [macro_buffer $inst [lindex $nets 0]]
  best_tap $inst $buffer $nets $target
  lappend macro_buffers $inst $buffer
}

# the wires to the macro buffers load the taps and delay the registers behind them, and each buffer loads
# the net that the others share, so the taps of the tiles and the sizes of all buffers are chosen twice.
# Buffers under x4 leave the macro clock pins over the 60 ps slew limit once routed.
foreach pass {1 2} {
  set target [expr {[register_mean] - $macro_lead}]
  set taps [tree_nets [[$block findBTerm clk] getNet]]
  foreach {inst buffer} $macro_buffers {
    if {$inst in $west} continue
    set nets [near_taps $taps [$inst findITerm clk] $target]
    if {[llength $nets]} {
      best_tap $inst $buffer $nets $target
    }
  }
  set target [expr {[register_mean] - $macro_lead}]
  foreach {inst buffer} $macro_buffers {
    set best ""
    foreach size {4 5 6f 8 10 12} {
      set master BUFx${size}_ASAP7_75t_L
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
  }
}
foreach {inst buffer} $macro_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

estimate_parasitics -placement
set register_mean [register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "cts: %s clocked %.1f ps ahead of the registers" [$inst getName] [expr {$register_mean - $arrival}]]
}

repair_timing_helper
detailed_placement
check_placement -verbose
