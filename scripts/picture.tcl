set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
set buffer_sram fakeregfile_64x64
if {[info exists ::env(BUFFER_SRAM)]} {
  set buffer_sram $::env(BUFFER_SRAM)
}
foreach lef [list asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 $buffer_sram] {
  read_lef $platform/lef/$lef.lef
}
set def build/pnr/3_place.def
set image build/pnr/reports/place.png
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
}
if {[info exists ::env(PICTURE_IMAGE)]} {
  set image $::env(PICTURE_IMAGE)
}
# um a pixel; standard cells show only below about 0.2
set resolution 0.42
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
read_def $def

# Cells and macros with the signal wires of M4 and M7 where the layout is
# routed, so that placement and the channel buses show; the supply straps
# would cover the rest. The macros show by their M1 obstructions.
set view {
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/M1} visible true
  gui::set_display_controls {Layers/M4} visible true
  gui::set_display_controls {Layers/M7} visible true
  gui::set_display_controls {Nets/Signal} visible true
  gui::set_display_controls {Nets/Clock} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/Pins} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible true
  gui::set_display_controls {Misc/Instances/Blockages} visible true
}
append view "save_image -resolution $resolution [file normalize $image]"
gui::show $view false
