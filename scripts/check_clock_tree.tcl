source flow/read_libraries.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc clock_cell {master} {
  return [regexp {^(BUF|INV|HB|ICG)} [$master getName]]
}

read_sdc $::env(CHECK_SDC)

# a built tree first: the clock ports may drive only tree cells
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set direct 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![clock_cell [[$iterm getInst] getMaster]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "no clock tree: $port drives $direct register or macro pins directly"
  }
}
if {$failures} {
  puts "clock-targets: no clock tree to measure"
  exit 1
}

if {![file exists $::env(CHECK_SPEF)]} {
  puts "FAIL no parasitics at $::env(CHECK_SPEF)"
  exit 1
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
set macro_lead_min $::env(MACRO_CLOCK_LEAD_MIN_PS)
set macro_lead_max $::env(MACRO_CLOCK_LEAD_MAX_PS)

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  report_clock_skew -clock $name

  # arrivals at the registers and the macros
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "[get_full_name $pin] has no clock arrival"
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    fail "clock $name reaches no register"
    continue
  }
  set sum 0.0
  foreach arrival $registers {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  puts [format "clock %s: %d registers, insertion %.1f ps mean, %.1f to %.1f, spread %.1f ps" \
    $name [llength $registers] $mean $earliest $latest [expr {$latest - $earliest}]]

  # the macros are clocked ahead of the registers to cover their hold time
  foreach macro [lsort -index 0 $macros] {
    lassign $macro inst arrival
    set lead [expr {$mean - $arrival}]
    puts [format "  macro %s: clock at %.1f ps, %.1f ps ahead of the register mean" $inst $arrival $lead]
    if {$lead < $macro_lead_min || $lead > $macro_lead_max} {
      fail [format "macro %s is clocked %.1f ps ahead of the registers, outside %s to %s ps" $inst $lead \
        $macro_lead_min $macro_lead_max]
    }
  }

  # each macro clock pin is driven by a gate of its own, at least ICGx5 for the pin's slew limit, whose
  # enable is not tied off. A pin hung on the tree directly would bypass the gate and change no function.
  foreach macro [lsort -index 0 $macros] {
    set inst [$block findInst [lindex $macro 0]]
    set pin_net [[$inst findITerm clk] getNet]
    set driver [$pin_net getFirstOutput]
    set gate ""
    if {$driver ne "NULL"} {
      set gate [$driver getInst]
    }
    if {$gate eq "" || ![regexp {^ICGx([0-9]+)} [[$gate getMaster] getName] -> size]} {
      fail "macro [$inst getName] has no clock gate at its clock pin"
      continue
    }
    set enable_driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$size < 5} {
      fail "macro [$inst getName] is clocked by [[$gate getMaster] getName], under ICGx5"
    } elseif {[llength [$pin_net getITerms]] != 2 || [llength [$pin_net getBTerms]]} {
      fail "the clock net of macro [$inst getName] has other pins than its gate"
    } elseif {$enable_driver eq "NULL" || [string match TIE* [[[$enable_driver getInst] getMaster] getName]]} {
      fail "the gate of macro [$inst getName] has its enable tied"
    } else {
      puts "  macro [$inst getName]: clocked by [$gate getName] ([[$gate getMaster] getName])"
    }
  }

  # tree cells, which are LVT like the flops
  set nets [list [[$block findBTerm $port] getNet]]
  set cells 0
  set off_lvt {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell [$inst getMaster]]} continue
      incr cells
      if {![string match *_L [[$inst getMaster] getName]]} {
        lappend off_lvt [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "clock $name: $cells tree cells and clock gates, [llength $off_lvt] of them not LVT"
  if {[llength $off_lvt]} {
    fail "[llength $off_lvt] cells of the $name tree are not LVT, such as [lindex $off_lvt 0]"
  }
}

if {$failures} {
  puts "clock-targets: $failures failures"
  exit 1
}
puts "clock-targets: passed"
