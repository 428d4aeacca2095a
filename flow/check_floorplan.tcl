source flow/read_libraries.tcl
read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# settings of the flow
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    set setting($name) [string trim $value]
  }
}
close $config
if {$setting(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not M7"
}

# outline, held to 1.2:1 on the core and the die
foreach {name box} [list die $die core $core] {
  set width [expr {[$box dx] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  puts [format "%s %.3f x %.3f um, %.1f um2, aspect %.3f" $name $width $height [expr {$width * $height}] $aspect]
  if {$aspect > 1.2} {
    fail "$name aspect $aspect is over 1.2"
  }
}

# starting utilization, CORE_UTILIZATION of the flow settings: every instance after the scan swap and the
# taps, macros included, over the core. Once the outline is frozen with the RTL, a later netlist keeps that
# outline and only its utilization moves, so the die is held to the frozen outline instead.
if {$stage eq "floorplan"} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "starting utilization %.2f %%" $utilization]
  if {[info exists setting(FROZEN_DIE_AREA)]} {
    lassign $setting(FROZEN_DIE_AREA) frozen_width frozen_height
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
      fail "die $width x $height um is not the frozen outline $frozen_width x $frozen_height um"
    }
  } elseif {abs($utilization - $setting(CORE_UTILIZATION)) > 0.5} {
    fail "starting utilization $utilization % is not $setting(CORE_UTILIZATION) +- 0.5"
  }
}

# macros mirrored, in three columns
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  regexp {(u_[a-z0-9_]+)\.u_macro$} [$inst getName] -> wrapper
  set macro($wrapper) $inst
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] is [$inst getOrient], not MY"
  }
}
if {[llength [array names macro]] != 10} {
  fail "[llength [array names macro]] macros, not 10"
}
proc column_x {names} {
  upvar macro macro
  set xs [lsort -unique [lmap name $names {[$macro($name) getBBox] xMin}]]
  if {[llength $xs] != 1} {
    fail "macros $names do not form one column"
  }
  return [lindex $xs 0]
}
set buffer0_x [column_x {u_bitmap0 u_value_lo0 u_value_hi0}]
set buffer1_x [column_x {u_bitmap1 u_value_lo1 u_value_hi1}]
set tile_x [column_x {u_tile0_lo u_tile1_lo u_tile0_hi u_tile1_hi}]
if {!($buffer0_x < $buffer1_x && $buffer1_x < $tile_x)} {
  fail "columns are not buffer 0, buffer 1, tiles from west to east"
}
set tile_ys [lmap name {u_tile0_lo u_tile1_lo u_tile0_hi u_tile1_hi} {[$macro($name) getBBox] yMin}]
if {$tile_ys ne [lsort -integer -decreasing $tile_ys]} {
  fail "tile macros are not tile0_lo, tile1_lo, tile0_hi, tile1_hi from north to south"
}

# soft blockages in front of the pins of both buffer columns, and a strip of 8 um in front of the tile pins
foreach {name width} {u_bitmap0 10 u_bitmap1 10 u_tile0_lo 8} {
  set edge [[$macro($name) getBBox] xMax]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] == $edge && [$box dx] >= $width * $dbu} {
      set found 1
    }
  }
  if {!$found} {
    fail "no soft blockage of $width um in front of the pins of the $name column"
  }
}

# and a strip of 4 um west of the tile column, against the write multiplexers
set edge [[$macro(u_tile0_lo) getBBox] xMin]
set found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMax] == $edge && [$box dx] >= 4 * $dbu} {
    set found 1
  }
}
if {!$found} {
  fail "no soft blockage of 4 um west of the tile column"
}

# pins by interface
source flow/band.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side none
  }
  switch -glob $name {
    tile_* { set expected east }
    act_in* { set expected north }
    act_out* { set expected south }
    default { set expected west }
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, not $expected"
  }
  if {[string match act_* $name] && ([$box xMin] < round($band_left * $dbu) || [$box xMax] > round($band_right * $dbu) || $layer ni {M5 M7})} {
    fail "pin $name lies outside the activation band or off M5 and M7"
  }
  if {[[[$block getDataBase] getTech] findLayer $layer] ne "NULL" && [[[[$block getDataBase] getTech] findLayer $layer] getRoutingLevel] > 7} {
    fail "pin $name is on $layer, above M7"
  }
}

if {$stage eq "place"} {
  # activation ranks within 10 um of their edges
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_act.rank1_q* $name] && [$die yMax] - [$box yMin] > 10 * $dbu} {
      fail "$name lies over 10 um from the north edge"
    }
    if {[string match u_act.rank2_q* $name] && [$box yMax] - [$die yMin] > 10 * $dbu} {
      fail "$name lies over 10 um from the south edge"
    }
  }

  # scan chains, one clock domain each
  proc clock_port {net} {
    for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
  }
  proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
        set found [concat $found [next_stage [[$inst findITerm Y] getNet]]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    return $found
  }
  set stitched 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set length 0
    while 1 {
      set next [next_stage $net]
      if {[llength $next] != 1} {
        fail "chain $chain breaks or forks after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $object"
        }
        break
      }
      if {[string match spare_* [$object getName]]} {
        fail "chain $chain holds the spare [$object getName]"
      }
      incr length
      lappend domains [clock_port [[$object findITerm CLK] getNet]]
      set net [[$object findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set expected [expr {$chain == 15 ? "pclk" : "clk"}]
    if {$domains ne $expected} {
      fail "chain $chain holds flops of $domains, not $expected alone"
    }
    puts "chain $chain: $length flops on $domains"
    incr stitched $length
  }
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr spare_flops
      }
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[string match *.stage1_q* [$inst getName]] || [string match u_rst_sync_* [$inst getName]]} {
        fail "[$inst getName] is a synchronizer stage and must stay out of the chains"
      }
    }
  }
  if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are in the chains"
  }
  puts "scan flops: $scan_flops in 16 chains, spare flops: $spare_flops outside them"
}

if {$failures} {
  puts "check-floorplan $stage: $failures failures"
  exit 1
}
puts "check-floorplan $stage: passed"
