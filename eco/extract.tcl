set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_DB)

# the technology LEF gives no cut resistance, so the extractor takes the platform's values, in kohm a cut
set tech [ord::get_db_tech]
set rc_file [open $::env(ECO_KIT)/setRC.tcl]
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_KIT)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
