# Usage: openroad -no_init -exit scripts/hold_report.tcl
# HOLD_DEF names the layout, HOLD_CORNER the corner (SS, TT or FF),
# HOLD_SPEF extracted parasitics (placement estimates without it),
# HOLD_REPORT the report file, HOLD_MIN_SLACK a floor in ps that the
# worst hold slack must meet (none without it). Functional mode, clocks as
# built.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting HOLD_DEF build/pnr/4_cts.def]
set corner [setting HOLD_CORNER FF]
set spef [setting HOLD_SPEF ""]
set report_file [setting HOLD_REPORT build/pnr/reports/hold_$corner.txt]
set sdc [setting FUNC_SDC constraints/orne_vmu_func.sdc]
set min_slack [setting HOLD_MIN_SLACK ""]

# VIEWS
# One corner a session, so that no other corner's delays mix in
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# WORST ENDS
set report [open $report_file w]
set worst [worst_slack -min]
puts $report "Hold at $corner, func, [expr {$spef eq "" ? "placement estimates" : "extracted wires"}], from $def"
puts $report [format "worst hold slack %.1f ps, total negative %.1f ps" $worst [total_negative_slack -min]]
close $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report_file
puts [read [open $report_file]]

# FLOOR
if {$min_slack ne "" && $worst < $min_slack} {
  set failure [format "FAIL hold at %s on %s: worst slack %.1f ps, under %s ps" $corner $def $worst $min_slack]
  set report [open $report_file a]
  puts $report $failure
  close $report
  puts $failure
  exit 1
}
