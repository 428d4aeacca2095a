source flow/read_libraries.tcl
read_db $::env(PLACED_DB)
read_sdc constraints/wdu_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# units by the first level of the instance name
proc unit {name} {
  if {[string first . $name] < 0 || [string first / $name] < 0} {
    return port
  }
  return [lindex [split $name .] 0]
}

set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set paths [lsort -real -index 0 $paths]

puts "\nten worst setup paths (ps)"
foreach path [lrange $paths 0 9] {
  lassign $path slack start end
  puts [format "%8.1f  %-10s %-10s %s -> %s" $slack [unit $start] [unit $end] $start $end]
}

puts "\nfailing endpoints by unit pair, with the worst of each (ps)"
set count {}
set worst {}
foreach path $paths {
  lassign $path slack start end
  set key "[unit $start] -> [unit $end]"
  dict incr count $key
  if {![dict exists $worst $key]} {
    dict set worst $key $path
  }
}
dict for {key number} $count {
  lassign [dict get $worst $key] slack start end
  puts [format "%-24s %6d %8.1f  %s -> %s" $key $number $slack $start $end]
}
