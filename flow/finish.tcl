source flow/settings.tcl
read_views
read_db $results/5_route.odb
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc $reports/finish_sdc.log
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
source_tool_hook finish

# FILL
# Decap cells first, then plain fillers in what remains; taps stay. The
# fill goes in after detailed routing, as in the kit's own flow, and the
# sign-off routing and DRC checks judge it against the wires.
set taps_before [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $tap_cell]]
set fill [fill_rows]
check_placement -report_file_name $reports/finish_legality.txt
check_supply_pins
set taps [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $tap_cell]]
require {$taps == $taps_before} "$taps taps left of $taps_before"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_paths.txt
set figures [place_figures]
stage_summary final [list \
  worst_slack_ps [format %.1f [worst_slack -max -scene slow]] \
  tns_ps [format %.1f [total_negative_slack -max -scene slow]] \
  worst_hold_ps [format %.1f [worst_slack -min -scene fast]] \
  hold_tns_ps [format %.1f [total_negative_slack -min -scene fast]] \
  ss_worst_hold_ps [format %.1f [worst_slack -min -scene slow]] \
  shift_worst_hold_ps [format %.1f [tcl::mathfunc::min [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]] \
  {*}$fill \
  taps $taps \
  {*}$figures]
