source flow/settings.tcl
read_views
read_db $results/1_floorplan.odb

# SUPPLY
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 straps feed them and cross the SRAMs' M4
# supply pins. VDD/VSS pairs every 6 um on M8 and M9 spread the bump
# current, and each M8 strap has an M6 strap under it. M7 holds only the
# landings of the M6 to M8 vias, on the tracks that signals may use, so the
# reserved third tracks stay empty.
# At the first sign-off (72 mW, the SRAMs at their Liberty power plus the
# allowance) pairs every 10 um of 1.6 um straps dropped 4.8% on VDD, most of
# it across M8 and M9 (0.4 ohm a square) to the buffer SRAMs at the east
# edge, which no VDD bump covers. Straps of 1.8 um, just under the width
# that asks for two cuts a via, every 6 um, with twice the via stacks,
# read 2.2% on the placed design. The M8/M9 spacing of wide straps is
# 1.0 um, which the 6 um pitch keeps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 6.0 -offset 2.756
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 6.0 -offset 1.6 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitch keeps the V8 arrays at the deck's spacing, which the
# default arrays break.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Denser M5 over the SRAMs takes their 1.5 to 2 mW from the M4 supply pins
# up to the M6 straps; the core's 5.4 um pitch leaves one or two straps on
# a buffer SRAM.
define_pdn_grid -name srams -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# M6 TO M8 VIAS
# pdngen joins parallel straps with one M7 bar along their whole length,
# which would close every M7 track. These stacks instead stand on single
# M7 tracks of the first pattern, 0.384 um apart: a V6 cut, a landing one
# track wide and as tall as the M6 strap, and a V7 cut.
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set track_x [expr {round(0.016 * $dbu)}]
set landing_step [expr {round(2 * $reserved_m7_pitch * $dbu)}]
set half_track [expr {round(0.016 * $dbu)}]
set cut_offset [expr {round(0.08 * $dbu)}]
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps {}
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getTechLayer] eq $m6} { lappend m6_straps $box }
      if {[$box getTechLayer] eq $m8} { lappend m8_straps $box }
    }
  }
  set stacks [odb::dbSWire_create $net ROUTED]
  foreach lower $m6_straps {
    set y_mid [expr {([$lower yMin] + [$lower yMax]) / 2}]
    foreach upper $m8_straps {
      if {$y_mid <= [$upper yMin] || $y_mid >= [$upper yMax]} continue
      set left [expr {max([$lower xMin], [$upper xMin]) + $landing_step / 2}]
      set right [expr {min([$lower xMax], [$upper xMax]) - $landing_step / 2}]
      set x [expr {$left - ($left - $track_x) % $landing_step}]
      for {} {$x <= $right} {incr x $landing_step} {
        if {$x < $left} continue
        odb::dbSBox_create $stacks $m7 [expr {$x - $half_track}] [$lower yMin] \
          [expr {$x + $half_track}] [$lower yMax] STRIPE
        odb::dbSBox_create $stacks $via67 $x [expr {$y_mid - $cut_offset}] STRIPE
        odb::dbSBox_create $stacks $via78 $x [expr {$y_mid + $cut_offset}] STRIPE
        incr stack_count
      }
    }
  }
}
require {$stack_count > 0} "no M6 to M8 via stack was made"
puts "M6 to M8 via stacks: $stack_count"

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/2_pdn.odb
