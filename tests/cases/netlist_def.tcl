set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(PLANT_NETLIST)
link_design wdu
write_def $::env(PLANT_DEF)
puts "plant: $::env(PLANT_NETLIST) linked and written to $::env(PLANT_DEF), unplaced"
