# banned masters from the kit update, each with the rest of its line in the listing
proc banned_cells {} {
  set banned {}
  set listing [open $::env(ECO_KIT)/banned.txt]
  foreach line [split [read $listing] \n] {
    if {[llength $line]} {
      dict set banned [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $listing
  return $banned
}
