set_thread_count $::env(A1_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(A1_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(A1_DEF)

# a DEF carries no core area, and the rows would give one short of the pin channel west of the first macro
# column, so the tapeout database's is set again
set core_file [open $::env(A1_CORE)]
lassign [read -nonewline $core_file] x_min y_min x_max y_max
close $core_file
[ord::get_db_block] setCoreArea [odb::new_Rect $x_min $y_min $x_max $y_max]

# opens, dead ends and rings of the spliced wiring
source $::env(A1_WIRING_CHECK)

# a DEF carries no dont_touch, so the spares, used ones too, and their tie nets get it again
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "a1: $kept spares kept from repair"

write_db $::env(A1_RESULTS)/6_final.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(A1_RESULTS)/6_final.v
