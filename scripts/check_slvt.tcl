source [file join [file dirname [info script]] check_common.tcl]
set check_prefix slvt

# INPUTS
set placed_def [input PLACED_DEF build/pnr/3_place.def]
set settings_file [input FLOW_SETTINGS flow/settings.tcl]

# TARGET
set most_slvt 25.0                     ;# percent of the logic instances

read_settings $settings_file {tech_lef cell_lefs macro_lefs}
read_layout $placed_def

# Taps, fill and decap have no threshold to choose, and macros none at all.
check share {
  set counts [dict create R 0 L 0 SL 0]
  set other {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      lappend other $name
    }
  }
  if {[llength $other]} {
    error "cells of no known threshold: [some [lsort -unique $other]]"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {!$total} {
    error "the layout holds no logic instance"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set ok [expr {$share <= $most_slvt}]
  judge share $ok [format "%.1f%% SLVT (%d of %d instances; LVT %d, RVT %d); %s %.0f%%" \
    $share [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] \
    [expr {$ok ? "at most" : "over the limit of"}] $most_slvt]
}

finish
