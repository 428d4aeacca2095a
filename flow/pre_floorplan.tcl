source flow/outline.tcl

# the revision ties stay as instantiated, one a bit, since a metal revision rewires them. The tie repair of the
# floorplan would replace each with a new cell of another name.
set revision_ties [get_cells -hierarchical u_regs.u_revision.*]
if {[llength $revision_ties] != 16} {
  error "floorplan: [llength $revision_ties] revision ties, not 16"
}
set_dont_touch $revision_ties
foreach tie $revision_ties {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $tie]]
}
