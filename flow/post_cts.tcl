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

proc mean_arrival {insts} {
  estimate_parasitics -placement
  set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/clk] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the gate at the clock pin of a macro, moved next to that pin, and a buffer ahead of it fed from the given
# net. Left where global placement put it, the gate stands 13 um or more away, behind the soft blockages around
# the macro columns, and the 25 fF pin then misses the 60 ps slew limit. The buffer starts at a middle size, and
# its size is chosen last.
proc macro_gate {inst net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set gate [[[$pin getNet] getFirstOutput] getInst]
  $gate setLocation [expr {round($pin_x + $dbu)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $net
  set name [lindex [split [$inst getName] .] 1]
  insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell BUFx8_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu) + 2.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  return [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
}

# each macro is clocked macro_lead ahead of the registers, its gate's delay included, which covers the macros'
# 50 ps hold time without hold buffers
set macro_lead 60.0
set taps [tree_nets [[$block findBTerm clk] getNet]]
set macro_buffers {}
source flow/macro_columns.tcl

# a branch for a group of macros: the gate and its buffer at each clock pin and one driver at the given place,
# fed from net
proc macro_branch {insts net x y name} {
  set loads {}
  set buffers {}
  foreach inst $insts {
    set buffer [macro_gate $inst $net]
    lappend buffers $inst $buffer
    lappend loads [get_pins [$buffer getName]/A]
  }
  insert_buffer -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  return $buffers
}

proc driver_of {buffer} {
  return [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
}

# delay buffers ahead of a branch's driver until its macros are within half a stage of the target. The
# target moves with the register mean, since every branch loads the tree.
proc delay_branch {insts driver x y name lead} {
  set branch [list $driver]
  set head $driver
  set arrival [mean_arrival $insts]
  set miss [expr {[register_mean] - $lead - $arrival}]
  set stage_delay 20.0
  while {$miss > $stage_delay / 2.0 && [llength $branch] < 10} {
    insert_buffer -load_pins [get_pins [$head getName]/A] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay
    set head [driver_of $head]
    lappend branch $head
    set arrival [mean_arrival $insts]
    set next_miss [expr {[register_mean] - $lead - $arrival}]
    set stage_delay [expr {$miss - $next_miss}]
    set miss $next_miss
  }

  # a whole stage is about 20 ps, so the branch's own buffers are sized to take up the rest of the miss
  foreach pass {1 2} {
    foreach buffer $branch {
      set best [[$buffer getMaster] getName]
      set best_miss $miss
      foreach size {2 3 4 5 6f 8 10 12 16f} {
        set master BUFx${size}_ASAP7_75t_L
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set arrival [mean_arrival $insts]
        set trial [expr {[register_mean] - $lead - $arrival}]
        if {abs($trial) < abs($best_miss)} {
          set best $master
          set best_miss $trial
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      set miss $best_miss
    }
  }
  foreach buffer $branch {
    set_dont_touch [get_cells [$buffer getName]]
  }
  puts [format "cts: %s branch of %d buffers, %.1f ps from the target" $name [llength $branch] $miss]
}

proc middle_y {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [[$inst findITerm clk] getAvgXY] 2] / double($dbu)}]
  }
  return [expr {$sum / [llength $insts]}]
}

# the tree has no early taps near the west columns, so they hang on a branch of their own from the root
# buffer, with its driver at their middle
lassign [lindex [lsort -real -index 1 $taps] 0] root_net root_arrival root_x
set west [concat $buffer0 $buffer1]
set west_x [expr {$root_x / double($dbu)}]
set west_y [middle_y $west]
set macro_buffers [macro_branch $west $root_net $west_x $west_y west_macro]
set west_driver [driver_of [lindex $macro_buffers 1]]

# the tiles hang on a branch of their own as well, with its driver at the middle of the tile column. The
# driver takes the tap, of the 24 nearest to the column and at least two buffers ahead of the target, that
# leaves the tiles latest but at most 5 ps after the target, so that the fewest delay buffers follow.
set tile_x 0.0
foreach inst $tiles {
  set tile_x [expr {$tile_x + [lindex [[$inst findITerm clk] getAvgXY] 1] / double($dbu) / [llength $tiles]}]
}
set tile_y [middle_y $tiles]
set tile_buffers [macro_branch $tiles $root_net $tile_x $tile_y tile_macro]
set tile_driver [driver_of [lindex $tile_buffers 1]]
set macro_buffers [concat $macro_buffers $tile_buffers]

# the tap must also lead by the gates' own delay
estimate_parasitics -placement
set gate_delay 0.0
foreach {inst buffer} $macro_buffers {
  set gate_delay [expr {$gate_delay + [get_property [get_pins [$inst getName]/clk] arrival_max_rise] \
    - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
}
set gate_delay [expr {$gate_delay / ([llength $macro_buffers] / 2)}]
puts [format "cts: macro gates and their buffers take %.1f ps to the macro" $gate_delay]
set latest_tap [expr {[register_mean] - $macro_lead - $gate_delay - 30.0}]
set candidates {}
foreach tap $taps {
  lassign $tap net arrival x y
  if {$arrival > $latest_tap || [regexp {^(west_macro|tile_macro|u_[a-z0-9_]+_clock)} [$net getName]]} continue
  lappend candidates [list [expr {abs($x / double($dbu) - $tile_x) + abs($y / double($dbu) - $tile_y)}] $net]
}
set input [$tile_driver findITerm A]
set best ""
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 23] {
  set net [lindex $candidate 1]
  $input disconnect
  $input connect $net
  set arrival [mean_arrival $tiles]
  set miss [expr {[register_mean] - $macro_lead - $arrival}]
  if {$miss >= -5.0 && ($best eq "" || $miss < $best_miss)} {
    set best $net
    set best_miss $miss
  }
}
if {$best eq ""} {
  error "cts: no tap early enough for the tile branch"
}
$input disconnect
$input connect $best

delay_branch $west $west_driver $west_x $west_y west_macro $macro_lead
delay_branch $tiles $tile_driver $tile_x $tile_y tile_macro $macro_lead

# each buffer loads the net that the others of its branch share, so the sizes of all buffers are chosen
# twice
foreach pass {1 2} {
  set target [expr {[register_mean] - $macro_lead}]
  foreach {inst buffer} $macro_buffers {
    set best ""
    foreach size {2 3 4 5 6f 8 10 12} {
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
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set_dont_touch [get_cells [$gate getName]]
}

estimate_parasitics -placement
set register_mean [register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "cts: %s clocked %.1f ps ahead of the registers" [$inst getName] [expr {$register_mean - $arrival}]]
}

source flow/scan_restitch.tcl
estimate_parasitics -placement

# every port keeps a buffer of its own. The placement's repair leaves some inputs (dma_data) on the registers
# behind them, and setup repair can replace an output's buffer by an inverter (scan_out in one build), so ports
# are buffered again before each repair, and port buffers and port nets are then kept from the repair.
proc port_cells {} {
  set cells {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst] [$port getName]
    }
  }
  return $cells
}

proc buffer_ports_again {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [regsub -all {\W} [$port getName] _]
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
      if {[$iterm isOutputSignal]} {
        set driven 1
      } else {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driven || [llength $loads]} {
      unset_dont_touch [get_nets [$net getName]]
      incr buffered
    }
    if {[llength $loads]} {
      insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_port_buffer \
        -net_name ${name}_port
    }
    if {$driven} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_port_buffer \
        -net_name ${name}_port
    }
  }

  set kept 0
  foreach {inst port} [port_cells] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
      incr kept
    }
  }
  puts "cts: $buffered ports buffered again, $kept port buffers kept from the repair"
}

# buffers of the listed input ports stand at their pins, so that the port net stays short and the wire to the
# registers is on a net that repair may buffer
proc buffers_to_pins {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set listed 1
      }
    }
    if {!$listed} continue
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 1)}]
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "cts: $moved input buffers moved to their pins"
}

# setup first, then hold, which may also use the kit's delay cells, each worth a chain of buffers. They stay
# barred elsewhere.
buffer_ports_again
if {[env_var_exists_and_non_empty PORT_BUFFERS_AT_PINS]} {
  buffers_to_pins $::env(PORT_BUFFERS_AT_PINS)
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper -setup

# a faster grade may swap cells on the paths that still miss to another threshold voltage, combinational
# cells only, so that flops and the tree keep theirs
if {[env_var_exists_and_non_empty SETUP_SWAP_VT]} {
  set swap_cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_$::env(SETUP_SWAP_VT)] {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)|xp|x1p} [get_name $cell]]} continue
    lappend swap_cells $cell
  }
  unset_dont_use $swap_cells
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  set_dont_use $swap_cells
}
buffer_ports_again
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
source flow/spare_flops.tcl
estimate_parasitics -placement
detailed_placement
check_placement -verbose

set unbuffered {}
foreach {inst port} [port_cells] {
  if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    lappend unbuffered "$port ([$inst getName], [[$inst getMaster] getName])"
  }
}
if {[llength $unbuffered]} {
  error "cts: ports meet cells other than buffers after the repair: [join $unbuffered {, }]"
}
