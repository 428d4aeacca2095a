source eco/views.tcl
source flow/edit.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# cell views of every flavour
foreach lef $::env(ECO_CELL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef $lef
  }
}

# frozen places and fill kinds
set places [open $::env(ECO_RESULTS)/frozen.places w]
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $places [list [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill [$master getName] 1
  }
}
close $places
set fill_file [open $::env(ECO_RESULTS)/fill.masters w]
puts $fill_file [lsort [dict keys $fill]]
close $fill_file
remove_fillers

# banned cells
source eco/banned.tcl
set banned [banned_cells]

# twins in LVT, or else RVT. A twin of the same size and pins is swapped before the routing session, which would
# take the wires off its nets.
set replaced {}
set resized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} continue
  if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
    error "eco: banned cell [$master getName] is not an SLVT cell"
  }
  set twin NULL
  foreach flavour {L R} {
    set twin [$db findMaster $stem$flavour]
    if {$twin ne "NULL" && [llength [get_lib_cells -quiet */$stem$flavour]]} break
    set twin NULL
  }
  if {$twin eq "NULL"} {
    error "eco: no allowed twin of [$master getName] for [$inst getName]"
  }
  if {[footprint $twin] eq [footprint $master]} {
    $inst swapMaster $twin
  } else {
    lappend resized $inst $twin
  }
  dict incr replaced "[$master getName] [$twin getName]"
}

global_route -start_incremental
set before [snapshot]
foreach {inst twin} $resized {
  $inst swapMaster $twin
}
dict for {pair count} $replaced {
  puts "eco: replaced $count [lindex $pair 0] by [lindex $pair 1]"
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $replaced]] banned instances replaced, [expr {[llength $resized] / 2}] of another size"

legalize $before
set nets [touched_nets $before]
puts "eco: [llength $nets] nets routed again"
route_changes $nets [file rootname $::env(ECO_OUT)]_drc.rpt
write_db $::env(ECO_OUT)
