read_db $::env(A1_TAPEOUT_DB)
set core [[ord::get_db_block] getCoreArea]
set file [open $::env(A1_CORE) w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file
