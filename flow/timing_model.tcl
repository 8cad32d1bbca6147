source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views build/views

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
read_db $results/7_eco.odb

# PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so every corner reads the same
# parasitics. They are read before the constraints, so that the budgets'
# reference pins come from extracted arrivals, and again after them, since
# loads set later are otherwise timed wrongly. The constraints have no
# set_driving_cell, which would count the clock port's driver into every arc.
read_spef $results/7_eco.spef
set ::clock_tree_built 1
read_constraints $views/work/orne_vmu_func_model.sdc $views/work/timing_model_sdc_$corner.log
set_propagated_clock [all_clocks]
read_spef $results/7_eco.spef

# MODEL
write_timing_model -library_name orne_vmu_$corner -cell_name orne_vmu $views/orne_vmu_$corner.lib
