source flow/settings.tcl
read_views
read_db $results/3_place.odb
read_constraints $func_sdc $reports/cts_sdc.log
source $platform/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_tool_hook cts

# CLOCK WIRES
# Clock nets are routed on M4 to M7; M5 is what most of the tree's length
# takes, and the platform's default estimate is far more resistive.
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK GATES BY THEIR SINKS
# With CLOCK_GATE_PLACEMENT median each clock gate moves to the median of
# the flops and SRAM pins that it clocks, so that its gated branch stays
# short. The move lengthens the enable path, which binds at the skid gates
# behind ld_ready.
set block [ord::get_db_block]
if {$clock_gate_placement eq "median"} {
  set gate_report [open $reports/cts_gate_moves.txt w]
  set moved_total 0.0
  set gates 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    require {$output ne "NULL"} "[$inst getName] drives no clock"
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    require {[llength $xs] > 0} "[$inst getName] clocks nothing"
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    set moved [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    set moved_total [expr {$moved_total + $moved}]
    incr gates
    puts $gate_report [format "%-48s %4d sinks %7.1f um" [$inst getName] [llength $xs] $moved]
  }
  close $gate_report
  require {$gates > 0} "no clock gate found"
  detailed_placement
  puts [format "clock gates: %d moved to their sinks' median, %.0f um in all" $gates $moved_total]
}

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers. Pins on the clock net itself leave it for the
# build and join the register tree afterwards: each gets a buffer of its
# own, of the nearest leaf buffer's size and fed from that leaf's input, so
# that the SRAMs are clocked with the registers that feed and read them and
# no leaf carries an SRAM's load. A pin behind a clock gate of its own
# stays, since the gate is balanced as a branch of the register tree.
set sram_pins {}
set gated_sram_pins 0
foreach inst [concat [macro_instances $bank_sram] [macro_instances $buffer_sram]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      set net [$iterm getNet]
      require {$net ne "NULL"} "[$inst getName]/[[$iterm getMTerm] getName] has no clock"
      if {[llength [$net getBTerms]] == 0} {
        incr gated_sram_pins
        continue
      }
      lappend sram_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
require {[llength $sram_pins] + $gated_sram_pins == 15} "expected 15 SRAM clock pins, found [expr {[llength $sram_pins] + $gated_sram_pins}]"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options

# The clock port behind a net, or an empty string where a clock gate or
# any other cell lies between, and the leaf buffers: tree buffers that
# drive flop clock pins with nothing gated between them and the port.
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_buffers {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF*_L [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set flops 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [ungated_port $output] eq $port} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [leaf_buffers clk]
require {[llength $leaves] > 0 || [llength $sram_pins] == 0} "no ungated leaf buffer on clk"
set sram_report [open $reports/cts_sram_clocks.txt w]
set index 0
foreach pin $sram_pins {
  lassign $pin iterm old_net
  require {$old_net eq "clk"} "[[$iterm getInst] getName] was clocked from $old_net, not clk"
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  set buffer_x [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? [$macro_box xMin] - $step : [$macro_box xMax] + $step}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr index
  puts $sram_report [format "%-36s %-5s %-24s %-20s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [[$nearest getMaster] getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
close $sram_report

# ROOT CELL
# Where a build sets CLOCK_ROOT_CELL, the root of the clk tree takes that
# cell once the tree is built. The tree below it stays as built, and only
# the root's drive into the trunk changes. Swapping the root ahead of the
# build instead gives the builder a new start and a different tree.
if {$clock_root_cell ne ""} {
  set port_net [[$block findBTerm clk] getNet]
  set roots [lmap iterm [$port_net getITerms] {$iterm getInst}]
  require {[llength $roots] == 1} "clk drives [llength $roots] cells, not a single root"
  set root_master [[ord::get_db] findMaster $clock_root_cell]
  require {$root_master ne "NULL"} "no cell $clock_root_cell in the libraries"
  set root [lindex $roots 0]
  puts "clock root [$root getName]: [[$root getMaster] getName] replaced by $clock_root_cell"
  $root swapMaster $root_master
}

# ROOT DELAY
# Buffers in series between the clk port and the tree's root, where a build
# sets them. The node top balances the block's neighbours against release
# 1.0's mean clk arrival at the registers, so a build whose tree comes out
# faster takes the difference here. Every sink moves by the same delay, so
# skew stays as built.
set root_delay_cells {}
foreach cell $clock_root_delay {
  set port_net [[$block findBTerm clk] getNet]
  set root [lindex [lmap iterm [$port_net getITerms] {$iterm getInst}] 0]
  lassign [center [$root getBBox]] root_x root_y
  set dbu [$block getDbUnitsPerMicron]
  set index [llength $root_delay_cells]
  insert_buffer -buffer_cell $cell -net [$port_net getName] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clock_root_delay_$index -net_name clk_root_delay_$index
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  require {[llength $loads] == 1} "clk drives [llength $loads] cells after the root delay buffer"
  set buffer [lindex $loads 0]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend root_delay_cells [$buffer getName]
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree once it is marked as built.
set ::clock_tree_built 1
read_constraints $func_sdc $reports/cts_sdc_after_tree.log
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup at SS, then hold at every corner (FF binds). The SRAM inputs ask
# for 50 ps of hold at every corner, and every end gets the margin on top.
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_options
set swapped [threshold_swap cts placement]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -report_file_name $reports/cts_legality.txt
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $reports/cts_skew_slow.txt
report_clock_skew -hold -scenes fast > $reports/cts_skew_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
set setup_worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set hold_worst [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
set figures [place_figures]
require {[dict get $figures slvt_pct] <= 25.0} "SLVT is [dict get $figures slvt_pct]% of the cells, over 25%"
write_db $results/4_cts.odb
write_def $results/4_cts.def

stage_summary cts [list \
  worst_slack_ps [format %.1f [get_property $setup_worst slack]] \
  tns_ps [format %.1f [total_negative_slack -max]] \
  worst_hold_ps [format %.1f [get_property $hold_worst slack]] \
  hold_tns_ps [format %.1f [total_negative_slack -min]] \
  {*}$swapped \
  {*}$figures]
