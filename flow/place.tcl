source flow/settings.tcl
read_views
read_db $results/2_pdn.odb
read_constraints $func_sdc $reports/place_sdc.log
source $platform/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The density target leaves room around the SRAM pins and in the channel.
global_placement -timing_driven -routability_driven -density $place_density
source flow/revision_place.tcl

# SPARE CELLS
# Before stitching, so that the spare flops join the chains, and
# legalized below with the rest
if {$spare_cells} {
  source flow/spare_cells.tcl
}

# SCAN CHAINS
# The nearest orders go from flop to neighbouring flop, so they are taken
# on legal places rather than on global placement's overlapping ones.
if {$chain_order in {nearest window}} {
  detailed_placement
}
source flow/scan_stitch.tcl
check_constraints $reports/place_check_setup.txt

# DESIGN RULES
# Every switching port gets a buffer. buffer_ports passes over the inputs
# under case analysis (scan_en, scan_mode, scan_in), which switch in shift,
# so those get theirs one by one, and repair builds their trees too
# (scan_en reaches every scan flop and clock gate).
estimate_parasitics -placement
buffer_ports
foreach port [get_ports {scan_en scan_mode scan_in*}] {
  set name [get_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name "input_[regsub -all {\W} $name _]" -net_name "[regsub -all {\W} $name _]_buffered"
}
repair_design -case_ports
detailed_placement

# TIMING
# Setup only; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement
check_placement -report_file_name $reports/place_legality.txt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/place_setup_ends.txt
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set worst_slack [get_property $worst slack]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]
set tns [total_negative_slack -max]
set figures [place_figures]
require {[dict get $figures slvt_pct] <= 25.0} "SLVT is [dict get $figures slvt_pct]% of the cells, over 25%"
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# CONGESTION
# A trial global route for its overflow; the placed database stays as written.
set overflow [global_route_overflow $reports/place_global_route.log]

stage_summary place [list \
  worst_slack_ps [format %.1f $worst_slack] \
  tns_ps [format %.1f $tns] \
  worst_start $worst_start \
  worst_end $worst_end \
  {*}$figures \
  overflow $overflow]
