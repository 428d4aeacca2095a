read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# names in a short form, one entry for each bus
proc buses {names} {
  set count {}
  foreach name $names {
    dict incr count [regsub {\[[0-9]+\]$} $name {}]
  }
  set words {}
  dict for {name number} $count {
    lappend words [expr {$number > 1 ? "$name ($number bits)" : $name}]
  }
  if {![llength $words]} {
    return none
  }
  return [join $words ", "]
}

# design
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set logic 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* $type]} {
    incr logic
  }
}
puts [format "design: %s, %.3f x %.3f um, %d signal ports, %d instances, %d without fill and taps" $design \
  $width $height [llength $ports] [llength [$block getInsts]] $logic]

# the DEF that sign-off reads must be the same layout
set file [open $::env(HANDOFF_DEF)]
set def_instances ""
set def_width ""
set def_height ""
while {[gets $file line] >= 0} {
  regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> def_width def_height
  if {[regexp {^COMPONENTS ([0-9]+)} $line -> def_instances]} break
}
close $file
if {$def_instances != [llength [$block getInsts]] || $def_width != [$die dx] || $def_height != [$die dy]} {
  fail "def: $def_instances instances on $def_width x $def_height, database [llength [$block getInsts]] on [$die dx] x [$die dy]"
}

# abstract, read back as a library cell
read_lef -library $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "lef: no macro $design"
  exit 1
}
set pins {}
set pin_layers {}
set supply {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    lappend pins [$mterm getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict incr supply "[$mterm getName] $type $layer"
      } else {
        dict incr pin_layers $layer
      }
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
set lef_width [expr {[$master getWidth] / double($dbu)}]
set lef_height [expr {[$master getHeight] / double($dbu)}]
puts [format "lef: %s %.3f x %.3f um, %d signal pins, pin shapes by layer {%s}" [$master getType] $lef_width \
  $lef_height [llength $pins] $pin_layers]
puts "lef: supply shapes {$supply}"
puts "lef: obstructions by layer {$obstructions}"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "lef: outline differs from the die"
}
if {[lsort $pins] ne $ports} {
  fail "lef: signal pins differ from the design's ports"
}
foreach {net type} {VDD POWER VSS GROUND} {
  foreach layer {M8 M9} {
    if {![dict exists $supply "$net $type $layer"]} {
      fail "lef: no $type pin $net on $layer"
    }
  }
}

# timing models, one library a corner
set figures {}
foreach corner $corners {
  set path $::env(HANDOFF_DIR)/${design}_$corner.lib
  read_liberty $path
  set cell [get_lib_cells ${design}_$corner/$design]
  set lib_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
  if {$lib_pins ne $ports} {
    fail "lib $corner: pins differ from the design's ports"
  }
  set roles {}
  set checked {}
  set driven {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set to [[$arc_set to] name]
    if {$role in {setup hold}} {
      dict set checked $to 1
    } elseif {$role eq "Reg Clk to Q"} {
      dict set driven $to 1
    }
  }
  set inputs 0
  set outputs 0
  set unchecked {}
  set undriven {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_name $pin]
    if {[get_property $pin direction] eq "input"} {
      incr inputs
      if {![dict exists $checked $name]} {
        lappend unchecked $name
      }
    } else {
      incr outputs
      if {![dict exists $driven $name]} {
        lappend undriven $name
      }
    }
  }
  puts "lib $corner: [llength $lib_pins] pins, $inputs in and $outputs out, arcs {$roles}"
  puts "lib $corner: inputs without a setup or hold check: [buses $unchecked]"
  puts "lib $corner: outputs without a clock-to-output arc: [buses $undriven]"
  if {[dict size $checked] == 0 || [dict size $driven] == 0} {
    fail "lib $corner: no checks or no clock-to-output arcs"
  }

  # figures that must grow from the fast corner to the slow one: the first entry of each clock-to-output
  # table (the early ones are marked by an sdf_cond) and each clock's least period
  set file [open $path]
  set text [read $file]
  close $file
  set early {}
  set late {}
  foreach {match condition value} [regexp -all -inline \
    {timing_type : rising_edge;\s*(sdf_cond : "[^"]*";)?\s*cell_(?:rise|fall)\([^)]*\) \{\s*values\("([-0-9.]+)} $text] {
    if {$condition ne ""} {
      lappend early $value
    } else {
      lappend late $value
    }
  }
  if {![llength $early] || ![llength $late]} {
    fail "lib $corner: no early or no late clock-to-output tables"
    continue
  }
  dict set figures $corner "least early clock to output" [tcl::mathfunc::min {*}$early]
  dict set figures $corner "greatest late clock to output" [tcl::mathfunc::max {*}$late]
  foreach {match clock value} [regexp -all -inline \
    {related_pin : "([^"]+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)} $text] {
    dict set figures $corner "$clock period" $value
  }
  puts "lib $corner: [join [lmap {name value} [dict get $figures $corner] {format "%s %.1f ps" $name $value}] {, }]"
}

# a model written with another corner loaded takes some of that corner's figures
set previous ""
foreach corner {ff tt ss} {
  if {![dict exists $figures $corner]} continue
  if {$previous ne ""} {
    dict for {name value} [dict get $figures $previous] {
      if {![dict exists $figures $corner $name] || [dict get $figures $corner $name] <= $value} {
        fail "lib: $name at $corner is not above its value at $previous"
      }
    }
  }
  set previous $corner
}

# parasitics: every signal net that has a port or wires
set expected 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] ne "NULL" || [llength [$net getBTerms]]} {
    incr expected
  } elseif {$terms > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "database: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

# cut resistance in ohm, from the kit
set cut_resistance {}
set rc_file [open $::env(HANDOFF_SET_RC_TCL)]
foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  dict set cut_resistance $layer [expr {$resistance * 1000.0}]
}
close $rc_file

# via resistance of each routed net, the cuts of one via taken in parallel
set via_resistance {}
set net_via_resistance {}
set vias 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set ohms 0.0
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    if {![dict exists $via_resistance $via]} {
      set cuts 0
      set layer none
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
          set layer [[$box getTechLayer] getName]
        }
      }
      if {![dict exists $cut_resistance $layer]} {
        fail "spef: the kit gives no resistance for $layer, the cut layer of [$via getName]"
        dict set cut_resistance $layer 0.0
      }
      dict set via_resistance $via [expr {[dict get $cut_resistance $layer] / max($cuts, 1)}]
    }
    set ohms [expr {$ohms + [dict get $via_resistance $via]}]
    incr vias
  }
  dict set net_via_resistance [string map {\\ {}} [$net getName]] $ohms
}
set via_total [tcl::mathop::+ 0.0 {*}[dict values $net_via_resistance]]
puts [format "spef: %d vias on signal nets, %.1f kohm by the kit's cut resistance" $vias [expr {$via_total / 1000.0}]]
if {$vias == 0} {
  fail "database: no vias on signal nets"
}

# the extractor adds a via into the wire beside it, up to 50 ohm a resistor, so most vias are hidden, but one
# that stands alone between two nodes is written at exactly its value, and a net's resistors add up to at least its
# vias. Without cut resistance the extractor takes a stand-in value for each via, which no resistor then matches,
# and where that value is the smaller, the nets whose vias outweigh their wires fall short too.
set via_values {}
foreach ohms [lsort -unique -real [dict values $via_resistance]] {
  dict set via_values [format %.6g $ohms] 0
}
foreach corner $corners {
  set file [open $::env(HANDOFF_DIR)/${design}_$corner.spef]
  set nets 0
  set spef_design ""
  set scale 1.0
  set section ""
  set alone $via_values
  array unset names
  array unset net_resistance
  while {[gets $file line] >= 0} {
    if {$section eq "*RES" && [regexp {^[0-9]+ \S+ \S+ (\S+)} $line -> ohms]} {
      set ohms [expr {$ohms * $scale}]
      set net_resistance($net) [expr {$net_resistance($net) + $ohms}]
      set key [format %.6g $ohms]
      if {[dict exists $alone $key]} {
        dict incr alone $key
      }
    } elseif {[regexp {^(\*[0-9]+) (\S+)} $line -> index name]} {
      set names($index) [string map {\\ {}} $name]
    } elseif {[regexp {^(\*\S+) *(\S*) *(\S*)} $line -> section word unit]} {
      if {$section eq "*D_NET"} {
        incr nets
        set net [expr {[info exists names($word)] ? $names($word) : [string map {\\ {}} $word]}]
        set net_resistance($net) 0.0
      } elseif {$section eq "*DESIGN"} {
        set spef_design [string trim $word \"]
      } elseif {$section eq "*R_UNIT"} {
        set scale [expr {$word * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
      }
    }
  }
  close $file
  puts "spef $corner: design $spef_design, $nets nets, $expected expected"
  if {$spef_design ne $design || $nets != $expected} {
    fail "spef $corner: $nets nets of $spef_design, against $expected of $design"
  }

  puts "spef $corner: resistors of one via, [join [lmap {ohms count} $alone {format "%d at %s ohm" $count $ohms}] {, }]"
  if {[tcl::mathop::+ {*}[dict values $alone]] == 0} {
    fail "spef $corner: no resistor is one via at the kit's value ([join [dict keys $alone] {, }] ohm)"
  }

  set short {}
  set total 0.0
  dict for {name ohms} $net_via_resistance {
    set found [expr {[info exists net_resistance($name)] ? $net_resistance($name) : 0.0}]
    set total [expr {$total + $found}]
    if {$found < 0.9999 * $ohms} {
      lappend short [format "%s (%.1f ohm, its vias %.1f ohm)" $name $found $ohms]
    }
  }
  puts [format "spef %s: routed nets hold %.1f kohm, %d of them less than their vias" $corner [expr {$total / 1000.0}] \
    [llength $short]]
  if {[llength $short]} {
    fail "spef $corner: [llength $short] nets below the resistance of their vias, such as [join [lrange $short 0 2] {, }]"
  }
}

# netlist without the physical cells
set file [open $::env(HANDOFF_DIR)/$design.v]
set instances 0
while {[gets $file line] >= 0} {
  if {[regexp {^ [A-Za-z0-9_]+ \S+ +\(} $line]} {
    incr instances
  }
}
close $file
puts "verilog: $instances instances"
if {$instances != $logic} {
  fail "verilog: $instances instances, against $logic in the database"
}

if {$failures} {
  puts "handoff: $failures checks failed"
  exit 1
}
puts "handoff: views agree with the database"
