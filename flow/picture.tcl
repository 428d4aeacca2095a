set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_dir/$ram.lef
}
read_def $::env(PICTURE_DEF)

# macros, pins and the clock wires alone, since signal wires and the grid would cover the picture and swell
# the file. Display controls work only inside the window, so the view is drawn there and the window closes
# once it is saved.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
