read_db $::env(ECO_DB)
set block [ord::get_db_block]
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

# row cells other than fill and taps
proc logic {type} {
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}
}

# cell name without its drive and threshold voltage, such as AO21 for AO21x2_ASAP7_75t_SL
proc cell_family {master} {
  return [regsub {x[0-9]*(p[0-9]+)?f?$} [lindex [split $master _] 0] {}]
}

source eco/banned.tcl
set banned [banned_cells]

# frozen places
set frozen {}
set cells 0
set moved 0
set removed 0
set resized 0
set places [open $::env(ECO_PLACES)]
foreach line [split [read $places] \n] {
  if {![llength $line]} continue
  lassign $line name master type x y orient status
  set inst [$block findInst $name]
  if {$type eq "BLOCK"} {
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne
        [list $x $y $orient $status]} {
      fail "macro $name moved or removed"
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      fail "tap $name moved or removed"
    }
  } elseif {[logic $type]} {
    dict set frozen $name 1
    incr cells
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
    } elseif {[[$inst getMaster] getName] ne $master} {
      incr resized
      # a resized cell keeps its function: the same family at another drive or threshold voltage
      if {[cell_family [[$inst getMaster] getName]] ne [cell_family $master]} {
        fail "frozen cell $name changed from $master to [[$inst getMaster] getName]"
      }
    }
  }
}
close $places

# logic cells now
set total 0
set added 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic [$master getType]]} continue
  incr total
  if {![dict exists $frozen [$inst getName]]} {
    incr added
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[dict exists $banned [$master getName]]} {
    fail "banned cell [$master getName] at [$inst getName]"
  }
}

set moved_pct [expr {100.0 * ($moved + $removed) / $cells}]
set slvt_pct [expr {100.0 * $slvt / $total}]
puts [format "eco: %d frozen logic cells, %d moved, %d removed, %d resized in place; %d cells added" \
  $cells $moved $removed $resized $added]
puts [format "eco: moved share %.2f %% (limit %s %%), slvt %.2f %% of %d cells (limit %s %%)" \
  $moved_pct $::env(ECO_MOVED_MAX_PCT) $slvt_pct $total $::env(ECO_SLVT_MAX_PCT)]
if {$moved_pct > $::env(ECO_MOVED_MAX_PCT)} {
  fail "moved share [format %.2f $moved_pct] % is over $::env(ECO_MOVED_MAX_PCT) %"
}
if {$slvt_pct > $::env(ECO_SLVT_MAX_PCT)} {
  fail "slvt share [format %.2f $slvt_pct] % is over $::env(ECO_SLVT_MAX_PCT) %"
}
puts "eco-check: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
