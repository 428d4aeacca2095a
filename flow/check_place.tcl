source flow/read_libraries.tcl
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layer_rc.tcl
set failures 0

# every query of the constraints must match something, in both modes
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename $command query_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [query_COMMAND {*}$args]
    if {[llength $found] == 0} {
      error "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}
foreach mode {shift func} {
  if {[catch {read_sdc constraints/wdu_$mode.sdc} message]} {
    puts "FAIL $mode constraints: $message"
    incr failures
  }
}
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename $command {}
  rename query_$command $command
}

# no unconstrained endpoint, clock trouble or loop in the functional mode
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  puts "FAIL check_setup:\n$setup_report"
  incr failures
}
with_output_to_variable input_report {check_setup -verbose -no_input_delay}
foreach word [regexp -all -inline {\S+} $input_report] {
  if {[llength [get_ports -quiet $word]] && $word ni {rst_n presetn}} {
    puts "FAIL input $word has no input delay"
    incr failures
  }
}
with_output_to_variable unconstrained {report_checks -unconstrained -path_delay max -format end -group_path_count 1}
if {[string match "*unconstrained*" $unconstrained]} {
  puts "FAIL unconstrained path:\n$unconstrained"
  incr failures
}

# macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

# both supplies reach every instance
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "check-place: $failures failures"
  exit 1
}
puts "check-place: passed"
