# what a patch list reads of its start layout: each instance that it names, with its master, place and the
# net on each pin, and each net that it touches, with its pins. Each object is read at its first use, before
# an operation changes it.
set ::start_seen [dict create]

proc start_inst_line {inst} {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [join [lsort $pins]]"
}

proc start_net_line {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  return "net [$net getName] [join [lsort $pins]]"
}

proc start_use {kind object} {
  set name [$object getName]
  if {$kind eq "net" && $name in $::created} return
  if {![dict exists $::start_seen "$kind $name"]} {
    dict set ::start_seen "$kind $name" [start_${kind}_line $object]
  }
}

# the committed digest's lines, keyed by kind and name
proc start_digest {path} {
  set lines [dict create]
  set file [open $path]
  foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line] || $line eq ""} continue
    dict set lines [join [lrange [split $line " "] 0 1]] $line
  }
  close $file
  return $lines
}

proc start_stop {message} {
  error "a1: $message. The start layout is not the tapeout database that $::env(A1_PATCH) was written for, so the\
    patch list must be written again for it, and its digest with make metal-digest"
}

# the start layout against the digest, in the digest's order, before the first operation
proc start_check {path} {
  set block [ord::get_db_block]
  dict for {key line} [start_digest $path] {
    lassign [split $key " "] kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      start_stop "first difference: the digest's $kind $name is not in the start layout"
    }
    set found [start_${kind}_line $object]
    if {$found ne $line} {
      foreach want [split $line " "] have [split $found " "] {
        if {$want ne $have} break
      }
      start_stop "first difference: $kind $name has '$have' where the digest has '$want'"
    }
  }
  puts "a1: start layout matches $path, [dict size [start_digest $path]] instances and nets"
}

# the objects that the list read against those of the digest, once the list has run
proc start_check_reads {path} {
  set digest [start_digest $path]
  foreach key [lsort [dict keys $::start_seen]] {
    if {![dict exists $digest $key]} {
      start_stop "the list reads $key, which its digest does not hold"
    }
  }
  foreach key [lsort [dict keys $digest]] {
    if {![dict exists $::start_seen $key]} {
      start_stop "the digest holds $key, which the list no longer reads"
    }
  }
}

proc start_write {path source} {
  set file [open $path w]
  puts $file "# written by make metal-digest from $source: what [file tail $::env(A1_PATCH)] reads of it"
  foreach key [lsort [dict keys $::start_seen]] {
    puts $file [dict get $::start_seen $key]
  }
  close $file
  puts "a1: digest of [dict size $::start_seen] instances and nets written to $path"
}
