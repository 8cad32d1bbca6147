source flow/settings.tcl
read_views
read_verilog $netlist
link_design $top
read_constraints $func_sdc $reports/floorplan_sdc.log

# OUTLINE
# Fixed from the synthesis at a queue depth of 16: 6,677.9 um2 of standard
# cells, of which 16,448 flops become SDFHx1 (+0.0729 um2 each, 1,199.1 um2),
# so 7,877.0 um2 of cells, plus 5,852.0 um2 of macros, 13,729.0 um2 in all.
# At 53% that asks for 25,904 um2 of core; at 1.3:1 that is 183.5 x 141.2 um.
# On the site grid: 3,397 sites by 523 rows, 183.438 x 141.210 um,
# 25,903.3 um2, 53.00% and 1.299:1.
set core_width 183.438
set core_height 141.210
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
# Bank tiles stand in two rows at the north and south edges. Facing pairs
# (MY then R0) share one queue column on their pin sides, and back-to-back
# banks keep two halos apart. The request port and generator fill the west
# zone, the receive FIFOs, arbiters and drain the east field, ahead of the
# buffer SRAMs, whose pins face west into it.
# Zone widths follow the synthesis at depth 16, with scan flops, at about
# 60% local density. Unit areas count each unit's registers and the logic
# that feeds them, with the remaining 12% shared in proportion: the request
# port and generator (963 um2) over the full height; two queues (2 x 618
# um2) in each column, about half of it inside and the rest spilling into
# the channel; the receive FIFOs, arbiters and drain (2,394 um2) in the
# east field, which also takes the free corner of the south row.
set west_zone 13.824                   ;# core edge to bank, one halo in
set queue_column 29.808                ;# pin edge to pin edge, two halos in
set bank_gap [expr {2 * $macro_halo}]
set bank_width 16.72
set bank_height 42.0
set buffer_width 8.36
set buffer_height 28.0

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

# Buffer SRAMs, lane 0 at the top, spread over the east edge a halo in
# from the core boundary.
set buffers [macro_instances $buffer_sram]
require {[llength $buffers] == 4} "expected 4 buffer SRAMs, found [llength $buffers]"
set buffer_x [expr {$x1 - $macro_halo - $buffer_width}]
set buffer_step [expr {($core_height - $buffer_height) / 3}]
foreach inst $buffers lane {0 1 2 3} {
  set y [expr {$y1 - $buffer_height - $lane * $buffer_step}]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [snap $buffer_x 0.432 floor] [snap $y 0.048 [expr {$lane == 3 ? "ceil" : "floor"}]]]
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
# Each pin where flow/pin_plan.tcl puts it, and none left to the pin
# placer, so that a change of the netlist moves no pin.
source flow/pin_plan.tcl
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
