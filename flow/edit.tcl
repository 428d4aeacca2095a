# size and pin shapes of a master, so that a swap to a twin of another threshold voltage counts as no change
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

# state of every instance
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# nets of changed instances
proc touched_nets {before} {
  set block [ord::get_db_block]
  set now [snapshot]
  set names {}
  dict for {name state} $before {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
      foreach {pin net} [lindex $state 3] {
        dict set names $net 1
      }
    }
  }
  dict for {name state} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach {pin net} [lindex $state 3] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# legalization around locked cells
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] shapes location orient
    if {[footprint [$inst getMaster]] eq $shapes && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# routing of touched nets
proc route_changes {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
