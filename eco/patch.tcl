source flow/settings.tcl
set start_db build/pnr/7_eco.odb
set start_order build/pnr/scan_order.txt
set results build/r11/pnr
set reports build/r11/pnr/reports
set patch_file $results/cone_patch.txt
file mkdir $reports

read_views
read_db $start_db
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc $reports/patch_sdc.log
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
source_tool_hook patch

set block [ord::get_db_block]
set db [ord::get_db]

# Layout names escape the brackets that synthesis keeps in flat names.
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [layout_name $name]]
  require {$inst ne "NULL"} "no instance $name in the layout"
  return $inst
}

# Names of the scan order file are the layout's own.
proc find_flop {name} {
  global block
  set inst [$block findInst $name]
  require {$inst ne "NULL"} "no flop $name in the layout"
  return $inst
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wire length and opcode count of every routed net, to find the nets that
# the router changes
proc wire_prints {} {
  global block
  set prints [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set prints [$net getName] "[$wire getLength] [$wire count]"
    }
  }
  return $prints
}

# PATCH FILE
set leaves [dict create]
set new_registers {}
set reconnects {}
set gates {}
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    leaf      { dict set leaves [lindex $words 1] [lrange $words 2 end] }
    register  { lappend new_registers [lrange $words 1 end] }
    reconnect { lappend reconnects [lrange $words 1 end] }
    gate      { lappend gates [lrange $words 1 end] }
    default   { error "unknown line in $patch_file: $line" }
  }
}
close $channel
require {[llength $new_registers] + [llength $reconnects] > 0} "$patch_file changes no register"

set before_prints [wire_prints]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# LEAF NETS
# A register leaf is the net on the layout flop's QN. Synthesis gives
# DFFHQNx1 and the layout has its scan twin SDFHx1 in its place, or the
# flop itself in a synchronizer; both drive QN with the inverse of the
# stored bit, as in the netlist that the cone comes from, so the cone reads
# the same polarity. A kept gate, one that the RTL instantiates, may be
# resized in the layout but keeps its function and its name. Each input
# port drives a single buffer, and a port leaf takes that buffer's output,
# so that the port keeps one load.
set touched [dict create]
set net_of [dict create]
set anchor_of [dict create]
dict for {name leaf} $leaves {
  lassign $leaf kind object pin master
  switch $kind {
    register {
      set inst [find_inst $object]
      require {[[$inst getMaster] getName] in [list $plain_flop $scan_flop] && $master eq $plain_flop} \
        "$object is a [[$inst getMaster] getName] in the layout and a $master in the netlist"
      set net [[$inst findITerm $pin] getNet]
      require {$net ne "NULL"} "$object/$pin has no net"
      dict set anchor_of $name [center [$inst getBBox]]
    }
    kept {
      set inst [find_inst $object]
      regexp {^[A-Z0-9]+?(?=x)} $master function
      require {[string match ${function}x* [[$inst getMaster] getName]]} \
        "$object is a [[$inst getMaster] getName] in the layout and a $master in the netlist"
      set net [[$inst findITerm $pin] getNet]
      require {$net ne "NULL"} "$object/$pin has no net"
      dict set anchor_of $name [center [$inst getBBox]]
    }
    macro {
      set iterm [[find_inst $object] findITerm $pin]
      set net [$iterm getNet]
      require {$net ne "NULL"} "$object/$pin has no net"
      dict set anchor_of $name [lrange [$iterm getAvgXY] 1 2]
    }
    port {
      set bterm [$block findBTerm $object]
      require {$bterm ne "NULL"} "no port $object"
      set net [$bterm getNet]
      set loads [$net getITerms]
      require {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} \
        "port $object does not drive a single buffer"
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm Y] getNet]
      dict set anchor_of $name [center [$buffer getBBox]]
    }
    new_register {
      set net [odb::dbNet_create $block $name]
    }
    default {
      error "unknown leaf kind $kind"
    }
  }
  dict set net_of $name $net
  if {$kind ne "new_register"} {
    dict set touched [$net getName] $net
  }
}

# NEW CELLS
# Gates take their synthesized masters; a new register takes the scan twin,
# as the scan swap does after the floorplan.
set new_cells {}
proc patch_net {name} {
  global net_of block
  if {![dict exists $net_of $name]} {
    require {[$block findNet $name] eq "NULL"} "net $name is already in the layout"
    dict set net_of $name [odb::dbNet_create $block $name]
  }
  return [dict get $net_of $name]
}

proc new_cell {name master pins} {
  global block db new_cells
  require {[$block findInst [layout_name $name]] eq "NULL"} "instance $name is already in the layout"
  set lib_master [$db findMaster $master]
  require {$lib_master ne "NULL"} "no master $master"
  set inst [odb::dbInst_create $block $lib_master [layout_name $name]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    require {$iterm ne "NULL"} "$master has no pin $pin"
    $iterm connect [patch_net $net]
  }
  lappend new_cells $inst
  return $inst
}

foreach gate $gates {
  new_cell [lindex $gate 0] [lindex $gate 1] [lrange $gate 2 end]
}

set flop_partners [dict create]
foreach register $new_registers {
  lassign $register name master d_pin d_net q_pin q_net clock_word
  require {$master eq $plain_flop && $q_pin eq "QN" && $clock_word eq "clock_of"} "unexpected register line: $register"
  set flop [new_cell $name $scan_flop [list D $d_net QN $q_net]]
  dict set flop_partners $flop [lrange $register 7 end]
}

# CHANGED REGISTERS
# The old cone is cut off at D; what no longer drives anything is swept.
set removed [dict create]
set vacated {}
proc sweep {net} {
  global removed touched vacated
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set touched [$net getName] $net
      return
    }
    lappend drivers [$iterm getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      error "sweeping stops at [$inst getName], a [$master getName] that drives nothing"
    }
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driving 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$driving} continue
    dict set removed [$inst getName] [$master getName]
    set box [$inst getBBox]
    lappend vacated [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }
}

foreach reconnect $reconnects {
  lassign $reconnect name pin net
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
  dict set anchor_of $net [center [$inst getBBox]]
  sweep $old
}

# TARGETS
# Each new cell goes to the mean of the pins that it connects, where the
# leaves and the changed registers hold still and the new cells follow one
# another.
set targets [dict create]
set fixed_points [dict values $anchor_of]
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 0}]] / [llength $fixed_points]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 1}]] / [llength $fixed_points]}]
foreach inst $new_cells {
  dict set targets $inst [list $mean_x $mean_y]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set name [$net getName]
      if {[dict exists $anchor_of $name]} {
        lappend xs [lindex [dict get $anchor_of $name] 0]
        lappend ys [lindex [dict get $anchor_of $name] 1]
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $targets $neighbour]} {
          lappend xs [lindex [dict get $targets $neighbour] 0]
          lappend ys [lindex [dict get $targets $neighbour] 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# SCAN CHAIN
# The new flop joins the clk chain of the fewest flops at the link where it
# adds the least wire, so that the chains stay within one flop of each
# other. Its SI takes the net that fed the next flop's SI, whose SI then
# takes the new QN.
set chains [dict create]
set channel [open $start_order]
foreach line [split [string trim [read $channel]] "\n"] {
  require {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} "unreadable line in $start_order: $line"
  dict lappend chains $chain $name
}
close $channel
set clk_lengths [dict create]
dict for {chain names} $chains {
  if {$chain != $cfg_chain} {
    dict set clk_lengths $chain [llength $names]
  }
}
set shortest [tcl::mathfunc::min {*}[dict values $clk_lengths]]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops and inverting stages from scan_in to scan_out of one chain, read
# from the layout's connections
proc trace_chain {chain} {
  global block scan_flop
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inverting 0
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    require {$driver ne ""} "chain $chain breaks at net [$net getName]"
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $scan_flop} {
      incr flops
      incr inverting
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inverting
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes [$inst getName], a $master"
    }
  }
  return [list $flops $inverting]
}

set chain_report {}
foreach register $new_registers {
  set name [lindex $register 0]
  set flop [find_inst $name]
  set target [dict get $targets $flop]
  set best ""
  dict for {chain length} $clk_lengths {
    if {$length != $shortest} continue
    set names [dict get $chains $chain]
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set a [center [[find_flop [lindex $names $index]] getBBox]]
      set b [center [[find_flop [lindex $names $index+1]] getBBox]]
      set cost [expr {[distance $a $target] + [distance $target $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  require {$best ne ""} "no clk chain of $shortest flops"
  lassign $best cost chain index
  lassign [trace_chain $chain] flops_before inverting_before
  set names [dict get $chains $chain]
  set previous [find_flop [lindex $names $index]]
  set next [find_flop [lindex $names $index+1]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $link [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  dict set chains $chain [linsert $names $index+1 [$flop getName]]
  dict set clk_lengths $chain [expr {$shortest + 1}]

  # The clock net of the nearest flop among the cone's leaves on its clock
  set nearest ""
  foreach partner [dict get $flop_partners $flop] {
    set gap [distance [center [[find_inst $partner] getBBox]] $target]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $partner]
    }
  }
  set clock [[[find_inst [lindex $nearest 1]] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  dict set touched [$clock getName] $clock

  lassign [trace_chain $chain] flops_after inverting_after
  require {$flops_after == $flops_before + 1} "chain $chain has $flops_after flops after the patch, $flops_before before"
  lappend chain_report [list $chain $name [lindex $names $index] [lindex $names $index+1] \
    $flops_before $inverting_before $flops_after $inverting_after [lindex $nearest 1] [$clock getName]]
}

set channel [open $results/scan_order.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain [incr position] $name"
  }
}
close $channel
set lengths [dict values $clk_lengths]
require {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "clk chains differ by more than one flop"

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    require {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} \
      "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
  }
}

# ROOM
# Each new cell takes the run of fill nearest its target that is wide
# enough, and only the fill under it goes. The widest cells choose first.
set fill_masters [concat $decap_cells $filler_cells]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y fills} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $fills]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cleared {}
set fill_removed 0
set order [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $new_cells]
foreach inst $order {
  lassign [dict get $targets $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {y fills} $fill_by_row {
    if {abs($y + $row_height / 2 - $target_y) > 30 * $row_height} continue
    set origin [lindex [[dict get $rows $y] getOrigin] 0]
    set start ""
    set runs {}
    foreach fill $fills {
      lassign $fill x0 x1
      if {$start eq "" || $x0 != $end} {
        if {$start ne ""} { lappend runs [list $start $end] }
        set start $x0
      }
      set end $x1
    }
    if {$start ne ""} { lappend runs [list $start $end] }
    foreach run $runs {
      lassign $run run_start run_end
      if {$run_end - $run_start < $width} continue
      set x [expr {$target_x - $width / 2}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $run_start), $run_end - $width)}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  require {$best ne ""} "no run of fill near the target of [$inst getName]"
  lassign $best cost x y
  set kept {}
  set taken {}
  foreach fill [dict get $fill_by_row $y] {
    lassign $fill x0 x1 fill_inst
    if {$x0 < $x + $width && $x1 > $x} {
      lappend taken $x0 $x1
      odb::dbInst_destroy $fill_inst
      incr fill_removed
    } else {
      lappend kept $fill
    }
  }
  lappend cleared [list [tcl::mathfunc::min {*}$taken] $y [tcl::mathfunc::max {*}$taken] [expr {$y + $row_height}]]
  dict set fill_by_row $y $kept
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  require {[$box xMin] == $x && [$box yMin] == $y} "[$inst getName] did not land at $x $y"
}

# LEGALIZE
# Every other cell is locked, so that only the new cells can move.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set new_moved 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set inside 0
  foreach area $cleared {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] == $y0} {
      set inside 1
    }
  }
  if {!$inside} {
    incr new_moved
  }
}
require {$new_moved == 0} "$new_moved new cells were legalized outside the fill taken out for them"

# ROUTE
# Wires of every net whose pins changed go; the router joins their pins
# again and leaves the other wires as they are, unless it must move them.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
file delete $reports/patch_drc.rpt
detailed_route -output_drc $reports/patch_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/patch_drc.rpt]} {
  set channel [open $reports/patch_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
set antennas [check_antennas -report_file $reports/patch_antennas.txt]

# FILL
# Only the gaps where fill was taken out and where swept cells stood
# remain, so the fill goes back there alone; each new fill cell is checked
# to lie in such a gap.
proc within_gaps {box areas} {
  set spans {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$y0 == [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 <= $reach && $x1 > $reach} {
      set reach $x1
    }
  }
  expr {$reach >= [$box xMax]}
}

set taps_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
set fill_before [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $fill_masters ? [$inst getName] : [continue]}}]
set fill [fill_rows]
set fill_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters || [$inst getName] in $fill_before} continue
  incr fill_added
  set box [$inst getBBox]
  require {[within_gaps $box [concat $cleared $vacated]]} "fill [$inst getName] went outside the gaps of the patch"
}
check_placement -report_file_name $reports/patch_legality.txt
check_supply_pins
set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
require {$taps == $taps_before} "$taps taps left of $taps_before"

# PATCH VIEWS
write_db $results/8_patch.odb
write_def $results/8_patch.def
write_verilog $results/8_patch.v
require {$violations == 0} "$violations router violations after the patch, see $reports/patch_drc.rpt"
require {$antennas == 0} "$antennas antenna violations after the patch, see $reports/patch_antennas.txt"

# REPORT
# Cells against the start layout, fill apart; nets whose wires differ from
# the start layout's, new nets among them.
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  if {![dict exists $start_cells $name]} {
    lappend added [list $name $master [$inst getLocation]]
  } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
    lappend resized [list $name [lindex [dict get $start_cells $name] 0] $master]
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set after_prints [wire_prints]
set rerouted {}
dict for {name print} $after_prints {
  if {![dict exists $before_prints $name] || [dict get $before_prints $name] ne $print} {
    lappend rerouted $name
  }
}
set unrouted [llength [lmap name [dict keys $before_prints] {expr {[dict exists $after_prints $name] ? [continue] : $name}}]]
set moved_by_router [lmap name $rerouted {expr {[dict exists $touched $name] || ![dict exists $before_prints $name] ? [continue] : $name}}]
set dbu [$block getDbUnitsPerMicron]

set report [open $reports/patch.txt w]
puts $report "Patch of $start_db by $patch_file"
puts $report ""
puts $report [format "Cells added %d, removed %d, resized %d, moved %d (fill apart)" \
  [llength $added] [dict size $removed] [llength $resized] [llength $moved]]
foreach cell [lsort -index 0 $added] {
  lassign $cell name master location
  puts $report [format "  added   %-44s %-24s at %.3f %.3f" $name $master \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
foreach name [lsort [dict keys $removed]] {
  puts $report [format "  removed %-44s %s" $name [dict get $removed $name]]
}
foreach cell $resized {
  puts $report "  resized [lindex $cell 0]: [lindex $cell 1] to [lindex $cell 2]"
}
foreach name $moved {
  puts $report "  moved   $name"
}
puts $report ""
puts $report "Fill: $fill_removed cells taken out under the new cells, $fill_added put back in the gaps left there and by the [dict size $removed] removed cells"
puts $report ""
set new_nets [lmap name $rerouted {expr {[dict exists $before_prints $name] ? [continue] : $name}}]
puts $report "Nets rerouted [llength $rerouted]: [llength $new_nets] new, [expr {[llength $rerouted] - [llength $new_nets] - [llength $moved_by_router]}]\
 whose pins changed, [llength $moved_by_router] moved by the router; $unrouted removed with the swept cells"
foreach name [lsort $rerouted] {
  puts $report [format "  %-32s %s" $name [expr {[dict exists $touched $name] ? "pins changed" : [dict exists $before_prints $name] ? "moved by the router" : "new"}]]
}
puts $report ""
foreach entry $chain_report {
  lassign $entry chain name previous next flops_before inverting_before flops_after inverting_after partner clock
  puts $report "Scan chain $chain: $name between $previous and $next"
  puts $report [format "  %d flops and %d inverting stages before, %d and %d after; scan_out\[%d\] %s before, %s after" \
    $flops_before $inverting_before $flops_after $inverting_after $chain \
    [expr {$inverting_before % 2 ? "inverted" : "not inverted"}] [expr {$inverting_after % 2 ? "inverted" : "not inverted"}]]
  puts $report "  clock net $clock, as on $partner"
}
puts $report ""
puts $report "Router violations $violations, antenna violations $antennas"
close $report
puts [read [open $reports/patch.txt]]

set figures [place_figures]
stage_summary patch [list \
  cells_added [llength $added] \
  cells_removed [dict size $removed] \
  cells_resized [llength $resized] \
  cells_moved [llength $moved] \
  nets_rerouted [llength $rerouted] \
  fill_removed $fill_removed \
  fill_added $fill_added \
  drc $violations \
  antennas $antennas \
  {*}$fill \
  {*}$figures]
