source flow/read_libraries.tcl
read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)
