# opens, dead ends and rings of the loaded layout's wiring, by laypnr's own check, which OpenROAD lacks
set faults [check_wiring]
puts "a1: $faults wiring faults"
if {$faults} {
  error "a1: the spliced wiring has $faults faults"
}
