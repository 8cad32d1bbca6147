source flow/settings.tcl
set start_db build/r11/pnr/8_patch.odb
set results build/r11/pnr
set reports build/r11/pnr/reports
set eco_parasitics build/r11/signoff/patch_input/parasitics
file mkdir $reports

read_views
read_db $start_db
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc $reports/repair_sdc.log
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_tool_hook repair

# SIGN-OFF PARASITICS
# Sign-off's own extraction of the patched layout, one file a corner
foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
  require {[file exists $eco_parasitics/$corner.spef]} "no sign-off parasitics $eco_parasitics/$corner.spef"
  read_spef -corner $scene $eco_parasitics/$corner.spef
}

# VIOLATIONS
# Ends under the ECO margins and pins over their limits, by scene
set scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}
proc violations {} {
  global scenes eco_setup_margin eco_hold_margin reports
  set counts {}
  foreach scene [dict keys $scenes] {
    dict set counts setup $scene [llength [find_timing_paths -path_delay max -scenes $scene \
      -slack_max $eco_setup_margin -group_path_count 1000000 -endpoint_path_count 1]]
    dict set counts hold $scene [llength [find_timing_paths -path_delay min -scenes $scene \
      -slack_max $eco_hold_margin -group_path_count 1000000 -endpoint_path_count 1]]
    foreach limit {slew capacitance fanout} {
      set file $reports/repair_${limit}_$scene.txt
      report_check_types -violators -scenes $scene -max_$limit > $file
      set channel [open $file]
      dict set counts $limit $scene [regexp -all {\(VIOLATED\)} [read $channel]]
      close $channel
    }
  }
  return $counts
}

proc class_total {counts classes} {
  set sum 0
  foreach class $classes {
    set sum [expr {$sum + [tcl::mathop::+ 0 {*}[dict values [dict get $counts $class]]]}]
  }
  return $sum
}

proc worst_slacks {} {
  global scenes
  set slacks {}
  foreach scene [dict keys $scenes] {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

set before [violations]
set before_slacks [worst_slacks]
set limit_misses [class_total $before {slew capacitance fanout}]
set setup_misses [class_total $before setup]
set hold_misses [class_total $before hold]
puts "repair: $setup_misses setup ends, $hold_misses hold ends and $limit_misses pins under the margins or over their limits"

# REPAIR
# Only the classes that miss are repaired, and setup repair keeps every
# buffer. New and resized cells take the room of the fill under and beside
# them; every other cell is locked while they are legalized, and only the
# nets that the repair touched are routed again.
set block [ord::get_db_block]
set fill_masters [concat $decap_cells $filler_cells]
set changed [expr {$setup_misses + $hold_misses + $limit_misses > 0}]
set added [dict create]
set resized [dict create]
set moved {}
set fill_removed 0
set violations 0
set antennas 0
if {$changed} {
  foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$limit_misses > 0} {
    repair_design -case_ports
  }
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)]} {
      dict set added $name [[$inst getMaster] getName]
      lappend changed_cells $inst
    } elseif {[[$inst getMaster] getName] ne [lindex $start($name) 0]} {
      dict set resized $name "[lindex $start($name) 0] [[$inst getMaster] getName]"
      lappend changed_cells $inst
    }
  }

  # Fill within two rows and 2 um of a changed cell goes, and comes back
  # after routing into the gaps that remain.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cleared {}
  foreach inst $changed_cells {
    set box [$inst getBBox]
    lappend cleared [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - 2 * $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + 2 * $row_height}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    foreach area $cleared {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed_cells && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {$inst ne "NULL" && ![dict exists $resized $name] && [$inst getLocation] ne [lindex $start($name) 1]} {
      lappend moved $name
    }
  }
  global_route -end_incremental
  global_connect

  # DETAILED ROUTE
  file delete $reports/repair_drc.rpt
  detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
  if {[file exists $reports/repair_drc.rpt]} {
    set channel [open $reports/repair_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
  }
  set antennas [check_antennas -report_file $reports/repair_antennas.txt]

  # FILL
  set taps_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
  set fill [fill_rows]
  check_placement -report_file_name $reports/repair_legality.txt
  check_supply_pins
  set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
  require {$taps == $taps_before} "$taps taps left of $taps_before"
} else {
  set fill [fill_figures]
}

# RELEASE 1.1 VIEWS
# Written whether or not anything was repaired, so that sign-off always
# reads this stage's layout.
write_db $results/9_r11.odb
write_def $results/9_r11.def
write_verilog $results/9_r11.v
require {$violations == 0} "$violations router violations after the repair, see $reports/repair_drc.rpt"
require {$antennas == 0} "$antennas antenna violations after the repair, see $reports/repair_antennas.txt"

# REPORTS
# After a change, the figures come from the flow's own extraction of the
# new layout; sign-off extracts it again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_r11.spef
if {$changed} {
  read_spef $results/9_r11.spef
  set after [violations]
  set after_slacks [worst_slacks]
} else {
  set after $before
  set after_slacks $before_slacks
}
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/repair_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/repair_hold_paths.txt

set report [open $reports/repair.txt w]
puts $report "Repair of $start_db on sign-off's parasitics in $eco_parasitics"
puts $report [format "Margins: setup %.1f ps, hold %.1f ps; limits: slew, capacitance and fanout as constrained" \
  $eco_setup_margin $eco_hold_margin]
puts $report ""
puts $report "Ends under the margins and pins over their limits. Before: sign-off's parasitics of"
puts $report "8_patch. After: [expr {$changed ? {the flow's own extraction of 9_r11} : {the same, since nothing changed}}]."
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
puts $report [format "%-6s %-6s %14s %14s %14s %14s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach scene [dict keys $scenes] {
  lassign [dict get $scenes $scene] mode corner
  lassign [dict get $before_slacks $scene] setup_before hold_before
  lassign [dict get $after_slacks $scene] setup_after hold_after
  puts $report [format "%-6s %-6s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $mode $corner \
    $setup_before $setup_after $hold_before $hold_after]
}
puts $report ""
puts $report [format "Cells added %d, resized %d, moved %d; fill taken out %d" \
  [dict size $added] [dict size $resized] [llength $moved] $fill_removed]
if {$changed} {
  set kinds {}
  foreach master [dict values $added] {
    dict incr kinds $master
  }
  foreach master [lsort [dict keys $kinds]] {
    puts $report [format "  added %-28s %6d" $master [dict get $kinds $master]]
  }
  dict for {name masters} $resized {
    puts $report "  resized $name: $masters"
  }
  puts $report "Router violations $violations, antenna violations $antennas"
} else {
  puts $report "Nothing was under a margin or over a limit, so nothing was changed: 9_r11 is 8_patch as it stands."
}
close $report
puts [read [open $reports/repair.txt]]

set figures [place_figures]
stage_summary repair [list \
  violations_before [class_total $before {setup hold slew capacitance fanout}] \
  violations_after [class_total $after {setup hold slew capacitance fanout}] \
  cells_added [dict size $added] \
  cells_resized [dict size $resized] \
  cells_moved [llength $moved] \
  worst_slack_ps [format %.1f [lindex [dict get $after_slacks slow] 0]] \
  worst_hold_ps [format %.1f [lindex [dict get $after_slacks fast] 1]] \
  ss_worst_hold_ps [format %.1f [lindex [dict get $after_slacks slow] 1]] \
  shift_worst_hold_ps [format %.1f [tcl::mathfunc::min [lindex [dict get $after_slacks shift_slow] 1] [lindex [dict get $after_slacks shift_fast] 1]]] \
  drc $violations \
  {*}$fill \
  {*}$figures]
