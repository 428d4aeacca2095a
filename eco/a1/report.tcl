set_thread_count $::env(ECO_THREADS)
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

# layers and length of a net's wiring
proc wiring {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0.0]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [list [lsort [dict keys $layers]] [expr {[$wire getLength] / 1000.0}]]
}

# the tapeout's layers and wire length of the touched nets, as the patch stage read them
set before [dict create]
set touched {}
set touched_file [open $::env(A1_SCRATCH)/touched.txt]
foreach line [split [read -nonewline $touched_file] \n] {
  lassign $line name kind layers length
  lappend touched $name
  dict set before $name [list [expr {$layers eq "-" ? {} : [split $layers ,]}] [expr {$length / 1000.0}]]
}
close $touched_file

# the patched layout, timed in func mode with the updated views
set corners $::env(ECO_CORNERS)
foreach lib [concat [lsort [glob $::env(ECO_KIT)/lib/asap7sc7p5t_*_${corners}_nldm_*]] $::env(ECO_MACRO_LIBS)] {
  read_liberty $lib
}
source eco/views.tcl
read_db $::env(A1_DB)
read_spef $::env(A1_SPEF)
set ::clock_tree_built 1
read_sdc constraints/wdu_func.sdc
set_propagated_clock [all_clocks]

set failures 0
set added 0.0
puts "net  layers before -> after  wire before -> after (um)"
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  lassign [dict get $before $name] layers_before length_before
  lassign [wiring $net] layers_after length_after
  set added [expr {$added + $length_after - $length_before}]
  set new_layers {}
  foreach layer $layers_after {
    if {$layer ni $layers_before} {
      lappend new_layers $layer
    }
  }
  foreach layer $new_layers {
    if {$layer in $held_layers} {
      puts "FAIL $name gained wiring on $layer"
      incr failures
    }
  }
  puts [format "net %s %s -> %s %.1f -> %.1f" $name [join [expr {[llength $layers_before] ? $layers_before : {-}}] ,] \
    [join $layers_after ,] $length_before $length_after]
}
puts [format "wire: %d nets touched, %.1f um added" [llength $touched] $added]

# slack of the worst path through each patched cell
set spares_file [open $::env(A1_SCRATCH)/spares_used.txt]
set worst 1e9
foreach line [split [read -nonewline $spares_file] \n] {
  lassign $line name master
  set side [expr {$corners eq "FF" ? "min" : "max"}]
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay $side]
  if {[llength $paths] == 0} {
    puts "FAIL no timed path through $name"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set worst [expr {min($worst, $slack)}]
  puts [format "spare %s %s %s slack %.1f ps" $name $master [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
close $spares_file
puts [format "slack: worst %s through a patched cell at %s %.1f ps" [expr {$corners eq "FF" ? "hold" : "setup"}] \
  $corners $worst]
if {$worst < 0} {
  puts "FAIL a path through a patched cell misses at $corners"
  incr failures
}
if {$failures} {
  puts "patch report: $failures failures"
  exit 1
}
puts "patch report: passed at $corners"
