set block [ord::get_db_block]

# a first placement, without timing, gives the flops the places the chains follow
global_placement -density $::env(PLACE_DENSITY)

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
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

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  # scan_out is tied low in the netlist behind a buffer, whose input now takes the chain
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    [$driver findITerm L] disconnect
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set driver [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$driver findITerm Y] connect $port_net
    set input [$driver findITerm A]
  }
  $input disconnect
  $input connect $net
  puts "scan: chain $chain has [llength $flops] flops"
}

# flops by clock domain, with their places
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq "clk"} {
    lappend clk_flops [list $inst $x $y]
  } elseif {$domain eq "pclk"} {
    lappend pclk_flops [list $inst $x $y]
  } else {
    error "scan: [$inst getName] is clocked from $domain"
  }
}

# chains 0 to 14 take clk flops in vertical strips, snaking through each strip
set clk_flops [lsort -integer -index 1 $clk_flops]
set chains 15
set total [llength $clk_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lsort -integer -index 2 [lrange $clk_flops $first $last]]
  if {$chain % 2} {
    set strip [lreverse $strip]
  }
  stitch $chain [lmap flop $strip {lindex $flop 0}]
}

# chain 15 holds the pclk flops
set pclk_flops [lsort -integer -index 2 [lsort -integer -index 1 $pclk_flops]]
stitch 15 [lmap flop $pclk_flops {lindex $flop 0}]
