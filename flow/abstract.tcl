source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(VIEW_LAYOUT).odb

# ABSTRACTS
# Pins and outline as routed, once with every used layer closed over the
# whole die and once with every shape as its own obstruction.
# flow/lef_obstructions.py takes the first and opens the pin notches, the
# free M7 tracks and the supply straps, keeping the block's metal from the
# second wherever it lies in a notch.
set views [flow_setting VIEWS_DIR build/views]
file mkdir $views/work
write_abstract_lef -bloat_occupied_layers $views/work/orne_vmu.abstract.lef
write_abstract_lef -bloat_factor 0 $views/work/orne_vmu.shapes.lef
