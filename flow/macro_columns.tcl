foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  regexp {(u_[a-z0-9_]+)\.u_macro$} [$inst getName] -> wrapper
  set macro($wrapper) $inst
}

# columns from west to east, each from north to south
set buffer0 [list $macro(u_bitmap0) $macro(u_value_lo0) $macro(u_value_hi0)]
set buffer1 [list $macro(u_bitmap1) $macro(u_value_lo1) $macro(u_value_hi1)]
set tiles [list $macro(u_tile0_lo) $macro(u_tile1_lo) $macro(u_tile0_hi) $macro(u_tile1_hi)]
set columns [list $buffer0 $buffer1 $tiles]

# stacked macros stand two M4 tracks apart. Abutted, the lowest pin of the upper macro (rd_out[0]) lies 48 nm
# above the M4 obstruction of the lower one, which as wide metal needs 72 nm, and two obstructions need 72 nm
# between them too, so one track is not enough.
set macro_gap 0.096
