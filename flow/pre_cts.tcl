# clock wires are estimated on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# the macros are taken off the clock net so that the tree builder balances the registers alone.
# post_cts.tcl hangs them on an earlier tap of the finished tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  [$inst findITerm clk] disconnect
  puts "cts: [$inst getName] taken off the clock net"
}
