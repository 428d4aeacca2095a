# corners as sign-off reads them, the typical one for clock slew
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast typical
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
}
read_db $::env(STAGE_DB)
set stage [file rootname [file tail $::env(STAGE_DB)]]
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc constraints/wdu_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layer_rc.tcl
# extracted values reach the timer only through a SPEF, as in the flow's final report
if {[string match {[56]_*} $stage] && $stage ne "5_1_grt"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(STAGE_DB)]_report.spef
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# slack
foreach {corner side} {slow max fast min slow min} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
  puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns [llength $paths]]
}
report_checks -path_delay max -corner slow -format end -group_path_count 10

# cells and threshold voltages, physical cells aside
set block [ord::get_db_block]
set cells 0
set flavors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "cells $cells, by flavour $flavors"
if {[dict exists $flavors SL]} {
  puts [format "slvt share %.1f %%" [expr {100.0 * [dict get $flavors SL] / $cells}]]
}

# the clock gate that a register hangs behind, or root where only buffers lie between it and the port
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![string match BUF* $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return root
}

# clock arrival at the registers and the macros, by corner, and at the slow corner by clock gate
if {$::clock_tree_built} {
  foreach clock {clk pclk} {
    foreach corner {slow fast typical} {
      set arrivals {}
      set groups {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
          set arrival [expr {($early + $late) / 2}]
          lappend arrivals $arrival
          if {$corner eq "slow"} {
            dict lappend groups [clock_gate_of [sta::sta_to_db_inst $cell]] $arrival
          }
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts [format "%s %s: %d registers, latency mean %.1f, %.1f to %.1f ps, spread %.1f ps" $clock $corner \
        [llength $arrivals] $mean $low $high [expr {$high - $low}]]
      set mean_arrival($clock,$corner) $mean
      if {$corner ne "slow"} continue
      dict for {gate group} $groups {
        puts [format "%s %s: behind %s, %d registers, %+.1f ps from the mean, %+.1f to %+.1f ps" $clock $corner \
          $gate [llength $group] [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}] \
          [expr {[tcl::mathfunc::min {*}$group] - $mean}] [expr {[tcl::mathfunc::max {*}$group] - $mean}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set line [$inst getName]
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    foreach {corner side} {slow max fast min} {
      set path [lindex [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay $side -corner $corner] 0]
      append line [format " %s %s %.1f ps" [expr {$side eq "max" ? "enable setup" : "enable hold"}] $corner \
        [get_property $path slack]]
    }
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/clk]}
      regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
      append line [format " %s %.1f ps ahead" $corner [expr {$mean_arrival(clk,$corner) - ($early + $late) / 2}]]
    }
    puts "macro $line"
  }
}
