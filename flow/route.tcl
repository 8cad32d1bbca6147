source flow/settings.tcl
read_views [expr {$recover_power ne ""}]
read_db $results/4_cts.odb
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc $reports/route_sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_tool_hook route

# GLOBAL ROUTE
set overflow [global_route_overflow $reports/route_global.log]
write_guides $results/5_route.guide
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_global_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_global_hold_paths.txt
set global_setup [worst_slack -max]
set global_hold [worst_slack -min]
puts [format "global route: overflow %d, worst setup %.1f ps, worst hold %.1f ps" $overflow $global_setup $global_hold]
require {$overflow == 0} "global route leaves $overflow overflow, see $reports/route_global.log"

# REPAIR ON GLOBAL ROUTES
# Only the nets that the repair touches are routed again.
# Limits keep a tenth in hand, since extracted wires read slower than
# global routes. The scan enable tree missed the slew limit by 3% at the
# first sign-off: it is constant under both modes' case analysis, which
# repair passes over, so its case analysis is lifted for the repair of
# limits alone. Hold is repaired in both modes; setup in the functional
# one, whose paths bind.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup {*}$setup_repair_options
set swapped [threshold_swap route global_routing]
add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set recovered [power_recovery global_routing]
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
set repaired_setup [worst_slack -max -scene slow]
set repaired_hold [worst_slack -min]

# ANTENNAS
# The kit's technology LEF carries no antenna rules and no diode cell, so
# the check is run for its count alone.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
require {$antennas == 0} "$antennas antenna violations, see $reports/route_antennas.txt"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
check_supply_pins
write_db $results/5_route.odb

# REPORTS
# Routed timing from extracted wires, each corner with its own RC.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/route_hold_paths.txt
set figures [place_figures]
stage_summary route [list \
  global_worst_slack_ps [format %.1f $global_setup] \
  global_worst_hold_ps [format %.1f $global_hold] \
  repaired_worst_slack_ps [format %.1f $repaired_setup] \
  repaired_worst_hold_ps [format %.1f $repaired_hold] \
  worst_slack_ps [format %.1f [worst_slack -max -scene slow]] \
  tns_ps [format %.1f [total_negative_slack -max -scene slow]] \
  worst_hold_ps [format %.1f [worst_slack -min -scene fast]] \
  hold_tns_ps [format %.1f [total_negative_slack -min -scene fast]] \
  shift_worst_hold_ps [format %.1f [tcl::mathfunc::min [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]] \
  overflow $overflow \
  antennas $antennas \
  drc $violations \
  {*}$swapped \
  {*}$recovered \
  {*}$figures]
