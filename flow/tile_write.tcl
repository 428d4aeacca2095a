# the tile store's holding flops, each moved beside the write multiplexer that it feeds. Global placement puts
# about two thirds of them east of the tile column, near the read port that also takes the held row, so those bits
# cross the column three times (the expansion row in, the held row back to the multiplexer, the multiplexer's row
# out to the pins) instead of twice, and M6 over the column runs short of tracks. Detailed placement legalizes them.
set block [ord::get_db_block]

# a cell with a single input: an inverter or a buffer that synthesis or the placement's repair put on a net
proc single_input {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

# the write multiplexers, reached back from the tile macros' write pins through such cells
set multiplexers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  foreach iterm [$inst getITerms] {
    if {![string match {wd_in*} [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [single_input [$driver getInst]]} {
      set input [lindex [lmap term [[$driver getInst] getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
      }] 0]
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      error "tile write: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    dict set multiplexers [[$driver getInst] getName] 1
  }
}

# each holding flop with the inverters or buffers between it and its multiplexer, placed west of the multiplexer
set flops 0
foreach inst [$block getInsts] {
  if {![string match {u_tiles.hold_data_q*} [$inst getName]]} continue
  set chain [list $inst]
  set found {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    foreach iterm [[lindex $chain $index] getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set other [$load getInst]
        if {[dict exists $multiplexers [$other getName]]} {
          lappend found $other
        } elseif {[single_input $other] && [llength $chain] < 6} {
          lappend chain $other
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "tile write: [$inst getName] feeds no write multiplexer"
  }
  lassign [[lindex $found 0] getLocation] x y
  foreach cell $chain {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr flops
}
puts "tile write: $flops holding flops moved beside their write multiplexers"
