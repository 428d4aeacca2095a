read_db $::env(HANDOFF_DB)

# cut resistance from the kit, in kohm a cut. The technology LEF gives none, so a database holds the values only
# where a step of its own flow set them.
set tech [ord::get_db_tech]
set rc_file [open $::env(HANDOFF_SET_RC_TCL)]
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
close $rc_file

# an extraction leaves its via values on the technology vias of the database it ran on, and the extractor takes
# those before the cut layer's, so they are cleared
foreach via [$tech getVias] {
  $via setResistance 0
}

# the rules hold one model, so every corner gets the same values
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
