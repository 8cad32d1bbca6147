source flow/settings.tcl
read_views
read_db $results/2_pdn.odb

# Each bump feeds the M9 straps of its net under its pad: points every
# 2 um along each strap centre line inside the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_pad [expr {$bump_pad / 2}]
set point_step 2.0

proc strap_centers {net_name} {
  global block dbu
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

set lines {}
foreach net {VDD VSS} {
  set straps [strap_centers $net]
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} continue
      set bump_x [expr {$center_x + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
      set bump_y [expr {$center_y + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
      set covered 0
      foreach x $straps {
        if {abs($x - $bump_x) > $half_pad} continue
        incr covered
        for {set y [expr {$bump_y - $half_pad + $point_step / 2}]} {$y < $bump_y + $half_pad} {set y [expr {$y + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
      require {$covered > 0} "no $net strap under the bump at $bump_x $bump_y"
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}

set channel [open [flow_setting POWER_SOURCES signoff/orne_vmu.power.toml] w]
puts $channel "# Written by scripts/power_sources.tcl from the power grid; do not edit."
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
