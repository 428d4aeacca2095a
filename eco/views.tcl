set_thread_count $::env(ECO_THREADS)

# updated views by corner
set corners $::env(ECO_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [lsort [glob $::env(ECO_KIT)/lib/asap7sc7p5t_*_${corner}_nldm_*]]
  foreach lib [concat $libs $::env(ECO_MACRO_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
