source flow/settings.tcl
read_views [expr {$recover_power ne ""}]
set final_db $results/6_final.odb
read_db $final_db
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc $reports/eco_sdc.log
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_tool_hook eco

# SIGN-OFF PARASITICS
# Sign-off's own extraction of the final layout, one file a corner, which
# both modes read at that corner.
set spef_corners {slow SS fast FF shift_slow SS shift_fast FF}
if {$typical_timed} {
  lappend spef_corners typical TT shift_typical TT
}
foreach {scene corner} $spef_corners {
  require {[file exists $eco_parasitics/$corner.spef]} "no sign-off parasitics $eco_parasitics/$corner.spef"
  read_spef -corner $scene $eco_parasitics/$corner.spef
}

# VIOLATIONS
# Ends under the margins and pins over their limits, by scene
set scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}
if {$typical_timed} {
  dict set scenes typical {func TT}
  dict set scenes shift_typical {shift TT}
}
proc eco_violations {} {
  global scenes eco_setup_margin eco_hold_margin reports
  set counts {}
  foreach scene [dict keys $scenes] {
    dict set counts setup $scene [llength [find_timing_paths -path_delay max -scenes $scene \
      -slack_max $eco_setup_margin -group_path_count 1000000 -endpoint_path_count 1]]
    dict set counts hold $scene [llength [find_timing_paths -path_delay min -scenes $scene \
      -slack_max $eco_hold_margin -group_path_count 1000000 -endpoint_path_count 1]]
    foreach limit {slew capacitance fanout} {
      set file $reports/eco_${limit}_$scene.txt
      report_check_types -violators -scenes $scene -max_$limit > $file
      set channel [open $file]
      dict set counts $limit $scene [regexp -all {\(VIOLATED\)} [read $channel]]
      close $channel
    }
  }
  return $counts
}

proc violation_total {counts} {
  set sum 0
  dict for {class by_scene} $counts {
    set sum [expr {$sum + [tcl::mathop::+ 0 {*}[dict values $by_scene]]}]
  }
  return $sum
}

set before [eco_violations]
set before_setup [worst_slack -max -scene slow]
set before_hold [tcl::mathfunc::min {*}[lmap scene [dict keys $scenes] {worst_slack -min -scene $scene}]]
puts "eco: [violation_total $before] ends and pins under the margins or over their limits"

# REPAIR
# Fill comes out first, so that repair finds room. Cells that the repair
# leaves alone are locked while new and resized cells are legalized, and
# only the nets that it touched are routed again.
set changed [expr {[violation_total $before] > 0}]
array set added {}
array set resized {}
array set moved {}
array set removed {}
if {$changed} {
  remove_fillers
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_design -case_ports
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)]} {
      set added($name) [[$inst getMaster] getName]
      continue
    }
    lassign $start($name) master location status
    if {[[$inst getMaster] getName] ne $master} {
      set resized($name) "$master [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne $location} {
      set moved($name) $master
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [array names start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set removed($name) [lindex $start($name) 0]
    } elseif {![info exists resized($name)] && [$inst getLocation] ne [lindex $start($name) 1]} {
      set moved($name) [lindex $start($name) 0]
    }
  }
  global_route -end_incremental
  global_connect

  # DETAILED ROUTE
  file delete $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set channel [open $reports/eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
  }
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]

  # FILL
  set taps_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
  set fill [fill_rows]
  check_placement -report_file_name $reports/eco_legality.txt
  check_supply_pins
  set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
  require {$taps == $taps_before} "$taps taps left of $taps_before"
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
} else {
  set violations 0
  set antennas 0
  set fill [fill_figures]
}

# ECO VIEWS
# Written whether or not the repair changed anything, so that sign-off and
# the views always read this stage's layout.
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
require {$violations == 0} "$violations router violations after the ECO, see $reports/eco_drc.rpt"
require {$antennas == 0} "$antennas antenna violations after the ECO, see $reports/eco_antennas.txt"

# REPORTS
# The figures after a change come from the flow's own extraction of the new
# layout; sign-off extracts it again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
if {$changed} {
  read_spef $results/7_eco.spef
  set after [eco_violations]
} else {
  set after $before
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_paths.txt
set after_setup [worst_slack -max -scene slow]
set after_hold [tcl::mathfunc::min {*}[lmap scene [dict keys $scenes] {worst_slack -min -scene $scene}]]

set report [open $reports/eco.txt w]
puts $report "ECO of $final_db on sign-off's parasitics in $eco_parasitics"
puts $report [format "Margins: setup %.1f ps, hold %.1f ps; limits: slew, capacitance and fanout as constrained" \
  $eco_setup_margin $eco_hold_margin]
puts $report ""
puts $report "Ends under the margins and pins over their limits. Before: sign-off's parasitics of"
puts $report "6_final. After: [expr {$changed ? {the flow's own extraction of 7_eco} : {the same, since nothing changed}}]."
puts $report ""
puts $report [format "%-22s %-6s %-6s %8s %8s" class mode corner before after]
set labels {setup "setup endpoints" hold "hold endpoints" slew "slew pins" capacitance "capacitance pins" fanout "fanout pins"}
foreach class {setup hold slew capacitance fanout} {
  foreach scene [dict keys $scenes] {
    lassign [dict get $scenes $scene] mode corner
    puts $report [format "%-22s %-6s %-6s %8d %8d" [dict get $labels $class] $mode $corner \
      [dict get $before $class $scene] [dict get $after $class $scene]]
  }
}
puts $report ""
puts $report [format "Worst setup slack, func SS: %.1f ps before, %.1f ps after" $before_setup $after_setup]
puts $report [format "Worst hold slack, every scene: %.1f ps before, %.1f ps after" $before_hold $after_hold]
puts $report ""
puts $report [format "Cells added %d, resized %d, moved %d, removed %d" \
  [array size added] [array size resized] [array size moved] [array size removed]]
if {$changed} {
  set kinds {}
  foreach name [array names added] {
    dict incr kinds $added($name)
  }
  foreach master [lsort [dict keys $kinds]] {
    puts $report [format "  added %-28s %6d" $master [dict get $kinds $master]]
  }
  foreach name [lsort [array names resized]] {
    puts $report "  resized $name: $resized($name)"
  }
  puts $report "Router violations $violations, antenna violations $antennas"
} else {
  puts $report "Nothing was under a margin or over a limit, so nothing was changed: 7_eco is 6_final as it stands."
}
close $report
puts [read [open $reports/eco.txt]]

set figures [place_figures]
stage_summary eco [list \
  violations_before [violation_total $before] \
  violations_after [violation_total $after] \
  cells_added [array size added] \
  cells_resized [array size resized] \
  cells_moved [array size moved] \
  cells_removed [array size removed] \
  worst_slack_ps [format %.1f $after_setup] \
  tns_ps [format %.1f [total_negative_slack -max -scene slow]] \
  worst_hold_ps [format %.1f [worst_slack -min -scene fast]] \
  hold_tns_ps [format %.1f [total_negative_slack -min -scene fast]] \
  ss_worst_hold_ps [format %.1f [worst_slack -min -scene slow]] \
  shift_worst_hold_ps [format %.1f [tcl::mathfunc::min [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]] \
  drc $violations \
  {*}$fill \
  {*}$figures]
