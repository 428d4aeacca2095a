set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc place_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# chain ends: the net from which scan_in feeds the first flop, and the pin that takes the last flop's output
# towards scan_out, each behind the repeaters that serve the port alone
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc chain_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set input [[driver_inst $net] findITerm A]
    set next [$input getNet]
    set source [driver_inst $next]
    if {[llength [signal_loads $next]] != 1 || $source eq "" || ![is_repeater $source]} {
      return $input
    }
    set net $next
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# nearest-neighbour order of one group's flops, from the place where the chain stands
proc group_order {flops x y} {
  set left [lmap flop $flops {list $flop {*}[place_of $flop]}]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $left {
      lassign $item flop flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# groups in vertical strips of about equal flop count, snaking through each strip, and each group in
# nearest-neighbour order
proc group_sequence {groups strips} {
  set total 0
  foreach group $groups {
    incr total [llength [lindex $group 0]]
  }
  set sequence {}
  set strip {}
  set count 0
  set index 0
  set x 0.0
  set y 0.0
  set sorted [lsort -real -index 1 $groups]
  set last [expr {[llength $sorted] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set group [lindex $sorted $position]
    lappend strip $group
    incr count [llength [lindex $group 0]]
    if {$count >= ($index + 1) * $total / double($strips) || $position == $last} {
      set strip [lsort -real -index 2 $strip]
      if {$index % 2} {
        set strip [lreverse $strip]
      }
      foreach item $strip {
        set order [group_order [lindex $item 0] $x $y]
        lappend sequence {*}$order
        lassign [place_of [lindex $order end]] x y
      }
      set strip {}
      incr index
    }
  }
  return $sequence
}

proc stitch {head tail flops} {
  set net $head
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  $tail connect $net
}

# chain ends as they stand
set heads {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}
foreach tail $tails {
  $tail disconnect
}

# scan flops by the net at their clock pin, which is a leaf of the tree or a clock gate's output
set groups [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [string match spare_* [$inst getName]]} continue
  $si disconnect
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set clk_groups {}
set pclk_groups {}
dict for {name flops} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [place_of $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group [list $flops [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set root [clock_root [$block findNet $name]]
  if {$root eq "clk"} {
    lappend clk_groups $group
  } elseif {$root eq "pclk"} {
    lappend pclk_groups $group
  } else {
    error "scan: flops on $name are clocked from '$root'"
  }
}
puts "scan: [llength $clk_groups] clk and [llength $pclk_groups] pclk clock nets hold scan flops"

# chains 0 to 14 cut the clk sequence into equal parts, chain 15 takes the pclk flops
set sequence [group_sequence $clk_groups 15]
set total [llength $sequence]
for {set chain 0} {$chain < 15} {incr chain} {
  set flops [lrange $sequence [expr {$chain * $total / 15}] [expr {($chain + 1) * $total / 15 - 1}]]
  stitch [lindex $heads $chain] [lindex $tails $chain] $flops
  puts "scan: chain $chain has [llength $flops] flops"
}
set flops [group_sequence $pclk_groups 1]
stitch [lindex $heads 15] [lindex $tails 15] $flops
puts "scan: chain 15 has [llength $flops] flops"

# repeaters that served only the old chain order
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [signal_loads $output]] || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "scan: $removed repeaters of the old chain order removed"
