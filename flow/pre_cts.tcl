# clock wires are estimated on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# each macro is clocked through a gate of its own, and the gates are taken off the clock net so that the tree
# builder balances the registers alone. The macro pin stays on its gate: taken off instead, it would be hung on
# the tree directly and the gate bypassed. post_cts.tcl hangs the gates on an earlier tap of the finished tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: the clock net of [$inst getName] has no driver"
  }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "cts: the clock pin of [$inst getName] is not driven by a gate of its own"
  }
  [$gate findITerm CLK] disconnect
  puts "cts: [$gate getName] taken off the clock net"
}
