source flow/handoff_libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# port delays count from the mean clock arrival of the built tree, so the written file names the
# reference register that was chosen here
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc $::env(HANDOFF_SDC_OUT)
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
