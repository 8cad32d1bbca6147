set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# STANDARD-CELL AREA
# The rows, which the floorplan cut around the macros and their halos
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# The nearest point of a row piece that holds an island's width on both
# sides, so that no island lands on a sliver beside a macro
set island_width [expr {round(4.0 * $dbu)}]
proc nearest_row_point {x y} {
  global rows island_width
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $island_width} continue
    set px [expr {min(max($x, $x0 + $island_width / 2), $x1 - $island_width / 2)}]
    set py [expr {($y0 + $y1) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# Points along every fourth row, two um apart, for reach and coverage
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {(($y0 - $row_bottom) / $row_height) % 4 != 0} continue
  for {set x $x0} {$x <= $x1} {incr x [expr {2 * $dbu}]} {
    lappend samples [list $x [expr {($y0 + $y1) / 2}]]
  }
}

proc samples_in {box} {
  global samples
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach point $samples {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend inside $point
    }
  }
  return $inside
}

proc bounding_box {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# UNIT REGIONS
# Each unit's region is the box of its registers, which keep their unit in
# their names (the first level, and the second for the bank arrays).
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set parts [split [string map {\\ ""} [$inst getName]] .]
  if {[llength $parts] < 2} continue
  set unit [lindex $parts 0]
  if {[regexp {\]$} $unit] && [llength $parts] > 2} {
    set unit "$unit.[lindex $parts 1]"
  }
  dict lappend members $unit [$inst getLocation]
}
set regions [dict create]
dict for {unit points} $members {
  dict set regions $unit [bounding_box $points]
}
require {[dict exists $regions u_counters]} "no u_counters region among [dict keys $regions]"

# The register port's clock region, the box of the cfg_clk flops
set cfg_points [lmap cell [all_registers -clock cfg_clk -cells] {[sta::sta_to_db_inst $cell] getLocation}]
require {[llength $cfg_points] > 0} "no flop on cfg_clk"
set cfg_region [bounding_box $cfg_points]

# ISLAND SITES
# A staggered grid over the core, each point moved to the nearest row
# within half a pitch and dropped where none is that near (over a macro).
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set islands {}
set line 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {$line % 2 ? $pitch : $pitch / 2}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [nearest_row_point $x $y] distance px py
    if {$distance <= $pitch / 2} {
      lappend islands [list $px $py]
    }
  }
  incr line
}
set grid_islands [llength $islands]

# A region that no grid point fell in gets an island at its centre.
set region_islands 0
foreach box [concat [dict values $regions] [list $cfg_region]] {
  lassign $box x0 y0 x1 y1
  set inside 0
  foreach island $islands {
    lassign $island x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    lassign [nearest_row_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] distance px py
    lappend islands [list $px $py]
    incr region_islands
  }
}

# Reach counts from island centres, less the spread of legalization, so
# that the placed cells keep it. A row point still out of reach gets an
# island of its own, the farthest first.
set reach [expr {($spare_reach - $spare_spread) * $dbu}]
set coverage_islands 0
while {1} {
  set farthest {-1 0 0}
  foreach point $samples {
    lassign $point x y
    set nearest ""
    foreach island $islands {
      lassign $island ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $x $y]
    }
  }
  if {[lindex $farthest 0] <= $reach} break
  lassign [nearest_row_point {*}[lrange $farthest 1 2]] distance px py
  require {[list $px $py] ni $islands} "no island site brings ([lrange $farthest 1 2]) into reach"
  lappend islands [list $px $py]
  incr coverage_islands
}
set farthest_point [expr {[lindex $farthest 0] / $dbu}]

# ISLAND MIX
# Each gate type of the sizing case is shared out over the islands that
# reach the worst point of the stall counters' region, the delay cells
# over those that reach the worst bank SRAM input, and the cfg_clk flops
# over the islands that reach the register port's clock region.
proc fewest_in_reach {points candidates} {
  global reach
  set fewest ""
  foreach point $points {
    lassign $point x y
    set count 0
    foreach island $candidates {
      lassign $island ix iy
      if {hypot($ix - $x, $iy - $y) <= $reach} {
        incr count
      }
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
  }
  return $fewest
}

proc per_island {count islands} {
  global spare_margin
  return [expr {int(ceil(double($count + $spare_margin) / $islands))}]
}

set counter_points [samples_in [dict get $regions u_counters]]
require {[llength $counter_points] > 0} "no row point in the u_counters region"
set counter_islands [fewest_in_reach $counter_points $islands]
require {$counter_islands > 0} "no island reaches every point of the u_counters region"

set sram_points {}
foreach inst [macro_instances $bank_sram] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $sram_clock_pins} continue
    set box [$iterm getBBox]
    lappend sram_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set sram_islands [fewest_in_reach $sram_points $islands]
require {$sram_islands > 0} "a bank SRAM input has no island in reach"

set cfg_islands {}
lassign $cfg_region x0 y0 x1 y1
foreach island $islands {
  lassign $island x y
  if {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) <= $reach} {
    lappend cfg_islands $island
  }
}
set cfg_points [samples_in $cfg_region]
require {[llength $cfg_points] > 0} "no row point in the cfg_clk region"
set cfg_reach [fewest_in_reach $cfg_points $cfg_islands]
require {$cfg_reach > 0} "no island reaches every point of the cfg_clk region"

set gates [dict create]
dict for {cell count} $spare_case {
  dict set gates $cell [per_island $count $counter_islands]
}
dict incr gates $spare_delay_cell [per_island $spare_hold_buffers $sram_islands]
dict incr gates $spare_long_buffer 1
set clk_flops [per_island $spare_case_flops $counter_islands]
set cfg_flops [per_island $spare_case_flops $cfg_reach]

# RELEASED PLAN
# A release that keeps an earlier release's slot takes that release's
# islands as planned, each with its own mix, in place of the ones derived
# above from its own placement, so that a later metal-only change finds
# the same spares at the same places.
set island_mix {}
if {$spare_plan ne ""} {
  set channel [open $spare_plan]
  set header {}
  set islands {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    require {[llength $fields] == [llength $header]} "$spare_plan: unparsed line $line"
    lappend islands [list [expr {round([lindex $fields 1] * $dbu)}] [expr {round([lindex $fields 2] * $dbu)}]]
    set mix [dict create]
    foreach name [lrange $header 3 end] value [lrange $fields 3 end] {
      dict set mix $name $value
    }
    require {[dict get $mix TIEHIx1] == 1 && [dict get $mix TIELOx1] == 1} "$spare_plan: island [lindex $fields 0] has other than one tie of each kind"
    lappend island_mix $mix
  }
  close $channel
  require {[llength $islands] > 0} "$spare_plan holds no island"

  # A unit region of this placement that no planned island lies over gets
  # one more island at its centre, after the planned ones, with the mix
  # derived above, so that the released islands keep their numbers.
  set derived_mix [dict create TIEHIx1 1 TIELOx1 1 "SDFHx1 clk" $clk_flops "SDFHx1 cfg_clk" 0]
  dict for {cell count} $gates {
    dict set derived_mix [lindex [split $cell _] 0] $count
  }
  foreach box [concat [dict values $regions] [list $cfg_region]] {
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach island $islands {
      lassign $island x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      lassign [nearest_row_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] distance px py
      lappend islands [list $px $py]
      lappend island_mix $derived_mix
    }
  }
}

# INSERTION
# Gates have every input on the island's TIELO and their outputs open;
# the TIEHI is there for the constant inputs of a later change. Gates,
# ties and tie nets are dont_touch once wired. Flops take D from the
# TIELO, SE from scan_en and their clock from the port's net, so that the
# tree builder takes them in, and they are left free: a dont_touch flop
# stops the tree builder. Stitching puts them into their clock's chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create]
foreach clock {clk cfg_clk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

proc add_cell {master_name name} {
  global block db island_cells
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  require {$inst ne "NULL"} "cannot create $name of $master_name"
  lappend island_cells $inst
  return $inst
}

# Cells side by side in rows of an island's width around its centre, for
# the legalizer to settle.
proc pack_island {cells x y} {
  global rows row_height site_width island_width
  set width $island_width
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set lines [expr {max(1, int(ceil(double($total) / $width)))}]
  set left [expr {$x - $width / 2 - ($x - $width / 2) % $site_width}]
  set bottom [lindex [nearest_row_point $x [expr {$y - $lines * $row_height / 2}]] 2]
  set cursor $left
  set line 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $width && $cursor > $left} {
      set cursor $left
      incr line
    }
    set row_y [expr {$bottom - $row_height / 2 + $line * $row_height}]
    set orient R0
    foreach row $rows {
      if {[lindex $row 1] == $row_y} {
        set orient [lindex $row 4]
      }
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
}

# The plan of the islands, each with its centre and cell count, for the
# spare-reach check to find every one in the final layout
set plan [open $results/spare_islands.txt w]
puts $plan "# island x_um y_um cells"
set index 0
foreach island $islands {
  lassign $island x y
  set island_cells {}
  set prefix "$spare_prefix$index"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  foreach {cell net pin} [list $spare_tie_low $low L $spare_tie_high $high H] {
    set tie [add_cell $cell "${prefix}_[lindex [split $cell _] 0]"]
    [$tie findITerm $pin] connect $net
  }
  set island_gates $gates
  set flops [list clk $clk_flops]
  if {$island in $cfg_islands} {
    lappend flops cfg_clk $cfg_flops
  }
  if {[llength $island_mix] > 0} {
    set mix [lindex $island_mix $index]
    set island_gates [dict create]
    set flops [list clk [dict get $mix "SDFHx1 clk"] cfg_clk [dict get $mix "SDFHx1 cfg_clk"]]
    dict for {name count} $mix {
      if {![string match SDFH* $name] && ![string match TIE* $name] && $count > 0} {
        dict set island_gates ${name}_ASAP7_75t_R $count
      }
    }
  }
  dict for {cell count} $island_gates {
    for {set n 0} {$n < $count} {incr n} {
      set gate [add_cell $cell "${prefix}_[lindex [split $cell _] 0]_$n"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }
  foreach {clock count} $flops {
    for {set n 0} {$n < $count} {incr n} {
      set flop [add_cell $scan_flop "${prefix}_${clock}_flop_$n"]
      [$flop findITerm CLK] connect [dict get $clock_nets $clock]
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $scan_enable
    }
  }
  foreach inst $island_cells {
    if {[[$inst getMaster] getName] ne $scan_flop} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  pack_island $island_cells $x $y
  puts $plan [format "%d %.3f %.3f %d" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $island_cells]]
  incr index
}
close $plan

# REPORT
# Spares by type, apart from the function's cells, with their share of
# the standard-cell rows
set types [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  set master [$inst getMaster]
  set key [$master getName]
  if {[regexp {_(clk|cfg_clk)_flop_} [$inst getName] -> clock]} {
    set key "$key $clock"
  }
  dict incr types $key
  set area($key) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/spare_cells.txt w]
puts $report [format "islands %d (%d on the %.1f um grid, %d for unit regions, %d for reach), reach %.1f um less %.1f um of spread" \
  [llength $islands] $grid_islands $spare_pitch $region_islands $coverage_islands $spare_reach $spare_spread]
puts $report [format "farthest row point from an island centre %.1f um" $farthest_point]
puts $report "fewest islands in reach: u_counters $counter_islands, bank SRAM inputs $sram_islands, cfg_clk region $cfg_reach of [llength $cfg_islands]"
puts $report "per island: [join [lmap {cell count} $gates {format "%s %d" $cell $count}] {, }], $spare_tie_low 1, $spare_tie_high 1, $scan_flop $clk_flops on clk"
puts $report "in the [llength $cfg_islands] islands that reach the cfg_clk region: $scan_flop $cfg_flops on cfg_clk"
if {$spare_plan ne ""} {
  puts $report "islands and their cells as planned in $spare_plan, in place of the two lines above"
}
puts $report [format "%-30s %6s %9s" cell count area_um2]
set count 0
set total 0.0
foreach key [lsort [dict keys $types]] {
  set number [dict get $types $key]
  puts $report [format "%-30s %6d %9.2f" $key $number [expr {$number * $area($key)}]]
  incr count $number
  set total [expr {$total + $number * $area($key)}]
}
puts $report [format "%-30s %6d %9.2f" total $count $total]
puts $report [format "share %.2f%% of %.1f um2 of standard-cell rows" [expr {100.0 * $total / $row_area}] $row_area]
dict for {unit box} [dict merge $regions [dict create cfg_clk_flops $cfg_region]] {
  puts $report [format "region %-20s %7.1f %7.1f %7.1f %7.1f um" $unit {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
close $report
puts "spare cells: $count in [llength $islands] islands, [format %.1f $total] um2, [format %.2f [expr {100.0 * $total / $row_area}]]% of the rows"
