source eco/views.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/wdu_$mode.sdc
set_propagated_clock [all_clocks]

# unit of a pin
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name ./] 0]
}

# slack
set summary "$mode $::env(ECO_CORNERS)"
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  append summary [format " %s wns %.1f tns %.1f failing %d" $check [worst_slack -$side] $tns [llength $paths]]

  puts "\nworst $check endpoints (ps)"
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "%8.1f  %-10s %-10s %s -> %s" [get_property $path slack] [unit $start] [unit $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  report_checks -path_delay $side -group_path_count 2 -fields {fanout cap slew} -digits 1
}

# slew, load and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
append summary [format " slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# banned and slvt cells
source eco/banned.tcl
set banned [banned_cells]
set cells 0
set slvt 0
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[dict exists $banned [$master getName]]} {
    incr found
    puts "banned: [$inst getName] [$master getName]"
  }
}
append summary [format " banned %d slvt %.2f%% of %d" $found [expr {100.0 * $slvt / $cells}] $cells]

puts "\n$summary"
