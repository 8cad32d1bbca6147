source flow/settings.tcl
read_views
read_db $results/3_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl

# M8 and M9 carry no resistance in the platform. Sign-off reads them at
# 0.401 ohm a square, as M7; the extraction rules' per-length values had
# this estimate read 2.0% where sign-off read 4.8% on the first grid.
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.401
}

# POWER
# Expected peak: 40 mW, the top of the 35 to 40 mW estimate, unless a
# build sets another, of which the SRAM allowance is 2.0 mW a bank and
# 1.5 mW a buffer (20 mW). The rest is spread over the standard cells by
# area, since the placed database has no activity yet.
set peak_mw [flow_setting IR_PEAK_MW 40.0]
set sram_mw [dict create $bank_sram 2.0 $buffer_sram 1.5]
set block [ord::get_db_block]
set cells {}
set cell_area 0.0
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $sram_mw [$master getName]]} {
    set power [dict get $sram_mw [$master getName]]
    set_pdnsim_inst_power -corner slow -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_mw [expr {$macro_mw + $power}]
  } elseif {[$master getName] ne $tap_cell} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_mw [expr {$peak_mw - $macro_mw}]
foreach cell $cells {
  lassign $cell inst area
  set_pdnsim_inst_power -corner slow -inst [$inst getName] -power [expr {$logic_mw * 1e-3 * $area / $cell_area}]
}

# BUMPS
# Each bump feeds the M9 straps under its pad.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set supply 0.63
foreach net {VDD VSS} {
  set file $reports/bumps_$net.txt
  set channel [open $file w]
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set is_vdd [expr {($column + $row) % 2 == 0}]
      if {$is_vdd != ($net eq "VDD")} continue
      set x [expr {$center_x + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
      set y [expr {$center_y + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
      puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
  }
  close $channel
}

# ANALYSIS
set report [open $reports/ir_estimate.txt w]
puts $report [format "power %.1f mW (SRAMs %.1f, logic %.1f), slow corner at %.2f V" $peak_mw $macro_mw $logic_mw $supply]
foreach net {VDD VSS} {
  set log $reports/ir_$net.log
  tee -quiet -file $log [list analyze_power_grid -net $net -corner slow -vsrc $reports/bumps_$net.txt \
    -voltage_file $reports/ir_$net.csv]
  set channel [open $log]
  set text [read $channel]
  close $channel
  require {[regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> drop]} "no worst drop in $log"
  set percent [expr {100.0 * $drop / $supply}]
  puts $report [format "%s worst drop %.2f mV, %.2f %% of the supply at peak, %.2f %% at 1.25 times peak" \
    $net [expr {1e3 * $drop}] $percent [expr {1.25 * $percent}]]
}
close $report
