# scan flop that replaces a flop, or NULL for a flop that stays out of the chains
proc scan_twin {inst} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> size vt]} {
    return NULL
  }
  set name [$inst getName]
  if {[string match u_rst_sync_* $name] || [string match *.stage1_q* $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
}
