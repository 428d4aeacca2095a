# activation band, 85 to 165 um of the planned 190 um die, scaled with the die width
set band_die [[ord::get_db_block] getDieArea]
set band_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_left [expr {[$band_die dx] * 85.0 / 190.0 / $band_dbu}]
set band_right [expr {[$band_die dx] * 165.0 / 190.0 / $band_dbu}]
