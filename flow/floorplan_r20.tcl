source flow/settings.tcl
read_views
read_verilog $netlist
link_design $top
read_constraints $func_sdc $reports/floorplan_sdc.log

# OUTLINE
# Fixed from the first synthesis of the 2.0 sources: 35,713 standard cells
# of 6,978.8 um2, of which 16,989 flops become SDFHx1 (+0.0729 um2 each,
# 1,238.5 um2; the 12 synchronizer flops stay plain), so 8,217.3 um2 of
# cells, plus 6,039.3 um2 of macros (7 x 702.24 + 4 x 280.90), 14,256.6 um2
# in all. At 53% that asks for 26,899 um2 of core; at 1.3:1 that is
# 187.0 x 143.8 um. On the site grid: 3,463 sites by 533 rows,
# 187.002 x 143.910 um, 26,911.5 um2, 52.98% and 1.299:1. The margin is
# release 1.0's, so the die is 189.162 x 146.070 um (27,630.9 um2).
set core_width 187.002
set core_height 143.910
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
# M7 gets two patterns at three pitches, so every third track (x = 0.144
# + 0.192 k) carries nothing of this block, power included.
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [$block getTech]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M7]]
make_tracks M7 -x_offset 0.016 -x_pitch $reserved_m7_pitch -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch $reserved_m7_pitch -y_offset 0.016 -y_pitch 0.064

# MACRO PLAN
# The bank rows, the channel between them, the west zone and the register
# block's place in the south row are release 1.0's, with its zone widths.
# The extra width of the outline goes to the east end.
set west_zone 13.824                   ;# core edge to bank, one halo in
set queue_column 29.808                ;# pin edge to pin edge, two halos in
set bank_gap [expr {2 * $macro_halo}]
set bank_width 16.72
set bank_height 42.0

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# Macro origins go on M4 tracks in y (pins on M4) and on a common site and
# M5 grid in x.
proc snap {value step {mode round}} {
  set ratio [expr {double($value) / $step}]
  switch $mode {
    floor { set ratio [expr {floor($ratio + 1e-6)}] }
    ceil { set ratio [expr {ceil($ratio - 1e-6)}] }
    default { set ratio [expr {round($ratio)}] }
  }
  return [format %.3f [expr {$ratio * $step}]]
}

set pair_width [expr {2 * $bank_width + $queue_column}]
set column_x {}
foreach pair {0 1} {
  set left [expr {$x0 + $west_zone + $pair * ($pair_width + $bank_gap)}]
  lappend column_x $left [expr {$left + $bank_width + $queue_column}]
}
set north_y [expr {$y1 - $bank_height}]
set south_y $y0

set banks [macro_instances $bank_sram]
require {[llength $banks] == 7} "expected 7 bank SRAMs, found [llength $banks]"
set slots {
  {0 north MY} {1 north R0} {2 north MY} {3 north R0}
  {0 south MY} {1 south R0} {2 south MY}
}
foreach inst $banks slot $slots {
  lassign $slot column row orient
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [snap [lindex $column_x $column] 0.432] [snap $y 0.048 [expr {$row eq "north" ? "floor" : "ceil"}]]]
}
set bank_field_east [expr {[lindex $column_x end] + $bank_width}]

# EAST END
# The return buses end in the receive FIFOs at the east end of the
# channel. Their arbiters write the four buffer SRAMs, and the drain reads
# them into the output register at the east pins. The buffers stand in two
# columns of two at mid-height, back to back, so that each pin edge has a
# field of its own: the west column at R0 with its pins facing the FIFOs
# and arbiters, the east one at MY with its pins facing the output
# register. Lanes 1 and 2 leave the east edge beside the east column, so
# its buffers are 1 (top) and 2, and their read data goes straight into
# the output register. Buffers 0 and 3 take the west column, their write
# data comes straight from the arbiters, and their lanes pass above and
# below the pair.
# The columns stand two halos apart. The width left over is split evenly
# between the field in front of the west column's pins, beside the last
# banks, and the east strip, which holds lanes 1 and 2 of the three-beat
# output buffer (384 flops and their muxes, about 240 um2) and the hold
# buffers of the east column's inputs.
set buffer_width 8.36
set buffer_height 33.6
set buffers [macro_instances $buffer_sram]
require {[llength $buffers] == 4} "expected 4 buffer SRAMs, found [llength $buffers]"
set share [expr {($x1 - $bank_field_east - 2 * $buffer_width - 2 * $macro_halo) / 2}]
require {$share >= 3 * $macro_halo} "the east end leaves [format %.2f $share] um in front of each buffer column"

# The 128x64's signal pins are 0.024 um squares every 0.144 um, with its
# M4 supply rails 0.024 um from them. At R0 on the common grid an M5 track
# runs through every pin square, and the router's vias there broke M4
# spacing to the rails: the first routes left 673 markers at the R0
# column's pins, and none at the MY column's, whose pins have an M5 track
# 0.004 um outside their outer edge and the next one inside the macro.
# The R0 column therefore stands 0.162 um (three sites) off the grid, the
# nearest that the sites allow to the same relation: a track 0.006 um
# outside each pin. Half a step (0.216 um) still left 6 markers there.
set west_column [expr {[snap [expr {$bank_field_east + $share}] 0.432] + 0.162}]
set east_column [snap [expr {$west_column + $buffer_width + 2 * $macro_halo}] 0.432 ceil]

set middle [expr {($y0 + $y1) / 2}]
set upper [expr {$middle + $macro_halo}]
set lower [expr {$middle - $macro_halo - $buffer_height}]
set places [list \
  [list $west_column $upper R0] \
  [list $east_column $upper MY] \
  [list $east_column $lower MY] \
  [list $west_column $lower R0]]
foreach inst $buffers place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list $x [snap $y 0.048 [expr {$y > $middle ? "ceil" : "floor"}]]]
}
foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus FIRM
}
set macro_count [check_macros]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_reach [check_taps 30.0]

# PINS
# Each pin where flow/pin_plan_r20.tcl puts it, and none left to the pin
# placer, so that a change of the netlist moves no pin.
source flow/pin_plan_r20.tcl
set planned {}
foreach entry [pin_plan $bank_sram $buffer_sram $scan_chains] {
  lassign $entry name edge layer position
  place_pin -pin_name $name -layer $layer -location [pin_point $edge $position] -force_to_die_boundary
  lappend planned $name
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    lappend unplanned [$bterm getName]
  }
}
require {[llength $unplanned] == 0} "no place in the pin plan for [join $unplanned {, }]"

# SCAN FLOPS
source flow/scan_insert.tcl

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# REPORT
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report "macros $macro_count"
puts $report [format "farthest row point from a tap %.2f um" $tap_reach]
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  puts $report [format "%-32s %-2s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $report "scan flops $scan_flop_count, unscanned flops $unscanned_flop_count"
close $report

write_db $results/1_floorplan.odb
