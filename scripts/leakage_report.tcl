# Usage: openroad -no_init -exit scripts/leakage_report.tcl
# LEAKAGE_DEF names the layout, LEAKAGE_CORNER the corner (SS, TT or FF)
# and LEAKAGE_REPORT the file that gets one line of figures.
source scripts/check_common.tcl
set def [input LEAKAGE_DEF build/pnr/7_eco.def]
set corner [input LEAKAGE_CORNER TT]
set report_file [input LEAKAGE_REPORT build/pnr/reports/leakage_$corner.txt]

# VIEWS
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_def $def

# LEAKAGE
# Leakage needs no activity or parasitics. The SRAM views are typical
# only, so their share is the same at every corner.
sta::with_output_to_variable text { report_power -digits 6 }
set rows [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set rows $group $leakage
  }
}
foreach group {Sequential Combinational Macro Total} {
  if {![dict exists $rows $group]} {
    error "leakage report: no $group row in the power report"
  }
}
set logic_uw [expr {([dict get $rows Total] - [dict get $rows Macro]) * 1e6}]
set macro_uw [expr {[dict get $rows Macro] * 1e6}]
set channel [open $report_file w]
puts $channel [format "corner %s leakage_logic_uw %.1f leakage_macro_uw %.1f leakage_total_uw %.1f" \
  $corner $logic_uw $macro_uw [expr {$logic_uw + $macro_uw}]]
close $channel
puts [format "%s: leakage %.1f uW in the logic, %.1f uW in the SRAMs" $corner $logic_uw $macro_uw]
