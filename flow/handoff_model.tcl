source flow/handoff_libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# a cell without a timing view would drop its paths from the model
set missing {}
foreach cell [get_cells *] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend missing [get_full_name $cell]
  }
}
if {[llength $missing]} {
  error "[llength $missing] cells have no timing view, such as [lrange $missing 0 4]"
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIB)
