set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $::env(HANDOFF_CORNER)]
# the 1.25 GHz grade has SLVT cells on its worst paths
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}

# the macros have a typical view only, which stands in at every corner
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$ram.lib
}
