source eco/views.tcl
source flow/edit.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(ECO_KIT)/setRC.tcl
foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/wdu_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

# don't-use list and clock tree
set_dont_use $::env(ECO_DONT_USE)
set clock_nets {}
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [get_nets -quiet [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      lappend clock_drivers [get_cells [$inst getName]]
    }
  }
}
set_dont_touch $clock_drivers
set_dont_touch $clock_nets

puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
set before [snapshot]

# slew, load, setup and hold. The mode holds scan_en and scan_mode constant, and the timer then gives their trees
# no slew, while sign-off checks it (0.34 ns against 0.32 on the scan enable tree of the 1.25 GHz ECO), so their
# design rules are repaired with the constants lifted.
set constant_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $constant_ports
repair_design
set_case_analysis [expr {$::env(ECO_MODE) eq "shift" ? 1 : 0}] $constant_ports
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set round 0} {$round < $::env(ECO_SETUP_ROUNDS) && [worst_slack -max] < $setup_margin} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
}
# hold repair also pads ends that meet the margin narrowly, so it runs only where one misses
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps (wires of changed nets estimated)" \
  [worst_slack -max] [worst_slack -min]]

unset_dont_touch $clock_nets
unset_dont_touch $clock_drivers

legalize $before
set nets [touched_nets $before]
puts "eco: [llength $nets] nets routed again"
route_changes $nets [file rootname $::env(ECO_OUT)]_drc.rpt
write_db $::env(ECO_OUT)
