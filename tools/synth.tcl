# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set buffer_sram fakeregfile_64x64
if {[info exists ::env(BUFFER_SRAM)] && $::env(BUFFER_SRAM) ne ""} {
  set buffer_sram $::env(BUFFER_SRAM)
}

set_thread_count 8

# LIBRARIES
# RVT comes first so that its units and its flops rule; macros last.
foreach vt {R L SL} tag {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/$buffer_sram.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef $platform/lef/$buffer_sram.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Every flop must be DFFHQNx1 in RVT, the one flop whose scan twin (SDFHx1)
# the layout swaps in after the floorplan. Scan and gating cells stay out
# of mapping; the clock gates come only as instantiated.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQNx1_* SDF* ICG* \
  DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL]

# DESIGN
read_rtl -top orne_vmu $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# REVISION CONSTANTS
# Both tie cells of each bit stay, and so does the net from the chosen one
# to the read multiplexer, so that a metal change can move the bit to its
# twin. Without the net the multiplexer may take the constant and leave the
# tie cell driving nothing, or two pins.
set revision_cells [get_cells -quiet -hierarchical *.u_revision*.u_bit.u_tie_*]
if {[llength $revision_cells] > 0} {
  set_dont_touch $revision_cells
  set_dont_touch [get_nets -hierarchical *.u_revision*.u_bit.value]
}

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/orne_vmu.synth.v
