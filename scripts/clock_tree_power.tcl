# Usage: openroad -no_init -exit scripts/clock_tree_power.tcl
# CLOCK_DEF names the layout, CLOCK_SPEF its parasitics at TT (placement
# estimates without it), CLOCK_REPORT the report file.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting CLOCK_DEF build/r21/pnr/6_final.def]
set spef [setting CLOCK_SPEF ""]
set report_file [setting CLOCK_REPORT build/r21/pnr/reports/clock_tree_power.txt]
set sdc [setting FUNC_SDC constraints/orne_vmu_r20_func.sdc]

# VIEWS AT TT
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries TT] $macro_libs] {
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
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLOCK NETWORK OF clk
# From the port through buffers and clock gates. A net is gated where a
# clock gate lies between it and the port. Tree cells are the buffers that
# drive these nets (root delay included) and the clock gates.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set tree_cells {}
set nets {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net gated
  lappend nets [list $net $gated]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend tree_cells $inst
      lappend pending [list [[$inst findITerm GCLK] getNet] 1]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_cells $inst
        lappend pending [list $output $gated]
      }
    }
  }
}

# Cells by master, and the switched capacitance of the nets at TT: every
# driver and load pin and the wire, once per net
array set count {}
array set area {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $tree_cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set area($name) 0.0
  }
  incr count($name)
  set area($name) [expr {$area($name) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set capacitance(0) 0.0
set capacitance(1) 0.0
set net_count(0) 0
set net_count(1) 0
foreach item $nets {
  lassign $item net gated
  set sta_net [sta::find_net [$net getName]]
  set capacitance($gated) [expr {$capacitance($gated) + [$sta_net capacitance $scene max]}]
  incr net_count($gated)
}

set report [open $report_file w]
puts $report "Clock tree of clk at TT, [expr {$spef eq "" ? "placement estimates" : "parasitics $spef"}], from $def"
puts $report [format "%-24s %6s %9s" cell count area_um2]
set total_cells 0
set total_area 0.0
foreach name [lsort [array names count]] {
  puts $report [format "%-24s %6d %9.2f" $name $count($name) $area($name)]
  incr total_cells $count($name)
  set total_area [expr {$total_area + $area($name)}]
}
puts $report [format "%-24s %6d %9.2f" total $total_cells $total_area]
puts $report [format "ungated nets %d, %.3f pF" $net_count(0) [expr {$capacitance(0) * 1e12}]]
puts $report [format "gated nets %d, %.3f pF" $net_count(1) [expr {$capacitance(1) * 1e12}]]

# POWER
# Default activities: every clock net switches at the clock's rate, gated
# ones too, so the clock group is an upper bound and not the workload's.
sta::with_output_to_variable power {report_power -digits 4}
puts $report $power
close $report
