set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)

# fill of the frozen kinds in every flavour, since SLVT cells need SLVT fill beside them
set fill_file [open $::env(ECO_RESULTS)/fill.masters]
set kinds {}
foreach name [read -nonewline $fill_file] {
  dict set kinds [regsub {_[A-Z]+$} $name ""] 1
}
close $fill_file
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [dict exists $kinds [regsub {_[A-Z]+$} [$master getName] ""]]} {
      lappend fill [$master getName]
    }
  }
}
filler_placement $fill
global_connect
check_placement

# views
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_RESULTS)/6_final.v
