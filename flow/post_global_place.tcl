source flow/tile_write.tcl
source flow/spares.tcl
