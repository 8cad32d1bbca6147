source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views [flow_setting VIEWS_DIR build/views]

# ONE CORNER
# Only this corner's libraries are read. With several corners in one
# session the fast view takes the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT).odb

# PARASITICS AND CONSTRAINTS
# Sign-off's own extraction of this corner, and the mode's hand-off
# constraints with their clock arrivals resolved. The constraints have no
# set_driving_cell, which would count the clock port's driver into every
# arc. The parasitics are read again after them, since loads set later
# are otherwise timed wrongly.
set spef $views/orne_vmu_$corner.spef
read_spef $spef
read_constraints $views/work/orne_vmu_${mode}_${corner}_model.sdc $views/work/timing_model_sdc_${mode}_$corner.log
set_propagated_clock [all_clocks]

# SCAN ENABLES
# Shift holds scan_en and scan_mode at 1, which would leave them without
# arcs. The shift model frees them, so that it carries their setup and
# hold for the change between shift and capture.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
read_spef $spef

# MODEL
write_timing_model -library_name orne_vmu_${mode}_$corner -cell_name orne_vmu $views/orne_vmu_${mode}_$corner.lib
