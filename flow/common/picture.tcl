set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [glob -nocomplain $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef \
  $::env(LEVEL_BUILD)/../txcal_chan/abstract/txcal_chan.lef] { read_lef $lef }
set stage $::env(PICTURE_STAGE)
read_def $::env(LEVEL_BUILD)/$stage.def

# Cells and pins without the supply grid, and the signal and clock wires once routed; lanes and the
# lane output stage in colour.
proc save_pictures {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { $::stage eq "final" } {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  set group 0
  foreach pattern $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  save_image -resolution 0.1 $::env(LEVEL_BUILD)/$::stage.png
  save_image -width 600 $::env(LEVEL_BUILD)/${::stage}_small.png
}
gui::show save_pictures false
