set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$lef.lef
}
set def build/pnr/3_place.def
set image build/pnr/reports/place.png
if {[llength $argv] == 2} {
  lassign $argv def image
}
read_def $def

# Cells and macros under the M9 straps only, so that the placement shows.
set view {
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/M9} visible true
  gui::set_display_controls {Nets/Power} visible true
  gui::set_display_controls {Nets/Ground} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/Pins} visible true
}
append view "save_image -resolution 0.25 [file normalize $image]"
gui::show $view false
