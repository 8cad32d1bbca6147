source [file join [file dirname [info script]] check_common.tcl]
set check_prefix floorplan

# INPUTS
# A routed DEF in PLACED_DEF adds the checks of the signal wires.
set placed_def [input PLACED_DEF build/pnr/3_place.def]
set synth_netlist [input SYNTH_NETLIST build/syn/orne_vmu.synth.v]
set synchronizer_list [input SYNCHRONIZERS build/syn/synchronizers.txt]
set settings_file [input FLOW_SETTINGS flow/settings.tcl]
set pin_plan_file [input PIN_PLAN [input PIN_PLAN_SCRIPT flow/pin_plan.tcl]]

# TARGETS
set target_utilization 53.0
set utilization_tolerance 2.0          ;# points, for netlist changes since the outline was sized
set target_aspect 1.3
set aspect_tolerance 0.05
set least_halo 2.0
set top_signal_layer 7
set chain_count 26
set cfg_chain 25
set longest_chain 700
set pin_sides {
  west  {req_* st_* clk rst_n}
  east  {ld_*}
  south {reg_* cfg_clk cfg_rst_n}
  north {scan_*}
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "$name is no metal layer"
  }
  return $number
}

# FLOW SETTINGS
read_settings $settings_file {tech_lef cell_lefs macro_lefs bank_sram buffer_sram buffer_orientations macro_halo signal_layers clock_layers reserved_m7_pitch scan_chains cfg_chain spare_prefix}

# Bank SRAMs face each other in pairs, MY then R0 from the west, so that
# both pin edges meet on their queue column. Buffer SRAMs take the
# orientations of the settings, column by column from the west.
set macro_plan [dict create $flow::bank_sram {MY R0} $flow::buffer_sram $flow::buffer_orientations]
read_layout $placed_def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

check settings/layers {
  set problems {}
  foreach setting {signal_layers clock_layers} {
    set range [set flow::$setting]
    if {![regexp {^(M\d+)-(M\d+)$} $range -> bottom top]} {
      lappend problems "$setting is $range, not a range such as M2-M7"
    } elseif {[layer_number $top] > $top_signal_layer || [layer_number $bottom] < 1} {
      lappend problems "$setting $range reaches beyond M1 to M$top_signal_layer"
    }
  }
  judge settings/layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "signals $flow::signal_layers, clocks $flow::clock_layers"}]
}

check settings/scan {
  set ok [expr {$flow::scan_chains == $chain_count && $flow::cfg_chain == $cfg_chain}]
  judge settings/scan $ok "$flow::scan_chains chains, cfg_clk chain $flow::cfg_chain (target $chain_count and $cfg_chain)"
}

check settings/halo {
  judge settings/halo [expr {$flow::macro_halo >= $least_halo}] "$flow::macro_halo um (at least $least_halo)"
}

# OUTLINE
check outline {
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  set core_aspect [expr {double([$core dx]) / [$core dy]}]
  set ok [expr {abs($core_aspect - $target_aspect) <= $aspect_tolerance && abs($die_aspect - $target_aspect) <= $aspect_tolerance}]
  judge outline $ok [format "die %s x %s um (%.3f), core %s x %s um (%.3f); target %.2f +- %.2f" \
    [microns [$die dx]] [microns [$die dy]] $die_aspect [microns [$core dx]] [microns [$core dy]] $core_aspect \
    $target_aspect $aspect_tolerance]
}

# INSTANCES
# Taps, fill and decap are physical cells and count nowhere.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Starting utilization is the synthesized cells, at their placed masters
# (scan flops in), plus the macros, over the core. Cells that the flow
# added since (buffers, ties) have names that synthesis never wrote. Spare
# cells are counted apart, with their share of the rows.
check utilization {
  set channel [open $synth_netlist]
  set text [read $channel]
  close $channel
  set synthesized [dict create]
  foreach {line name} [regexp -all -inline -line {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text] {
    dict set synthesized [plain [string trimleft $name \\]] 1
  }
  unset text
  set cell_area 0
  set placed_area 0
  set added 0
  set spares 0
  set spare_area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match $flow::spare_prefix* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[dict exists $synthesized [plain [$inst getName]]]} {
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr added
    }
  }
  set macro_area 0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
  set square [expr {double($dbu) * $dbu}]
  set spare_note ""
  if {$spares > 0} {
    set row_area 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set spare_note [format "; spares apart, %d cells, %.0f um2, %.2f%% of the rows" \
      $spares [expr {$spare_area / $square}] [expr {100.0 * $spare_area / $row_area}]]
  }
  judge utilization [expr {abs($starting - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% starting (%.0f um2 of synthesized cells, %.0f um2 of macros, core %.0f um2); %.1f%% with the %d cells placement added%s; target %.0f +- %.0f" \
      $starting [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] \
      $placed $added $spare_note $target_utilization $utilization_tolerance]
}

# MACROS
check macros/orientation {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getMaster] getName] [[$inst getBBox] xMin]
  }
  set wrong {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_plan $master]} {
      lappend wrong "[plain [$inst getName]] is a $master, which the plan does not place"
      continue
    }
    set column [lsearch -exact -integer [lsort -integer -unique [dict get $columns $master]] [[$inst getBBox] xMin]]
    set plan [dict get $macro_plan $master]
    set planned [lindex $plan [expr {$column % [llength $plan]}]]
    if {[$inst getOrient] ne $planned} {
      lappend wrong "macro [plain [$inst getName]] orientation [$inst getOrient], plan $planned"
    }
  }
  set ok [expr {[llength $macros] > 0 && ![llength $wrong]}]
  judge macros/orientation $ok \
    [expr {[llength $wrong] ? "[llength $wrong] of [llength $macros] off the plan: [some $wrong]" : "[llength $macros] macros as planned, banks MY and R0 in facing pairs, buffers [join $flow::buffer_orientations " and "]"}]
}

# Nothing may overlap a macro's halo, other macros and taps included.
check macros/keepout {
  set halo [expr {round(max($flow::macro_halo, $least_halo) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach entry $boxes {
      lassign $entry inst left bottom right top
      if {$inst eq $macro} continue
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        lappend intruders "[plain [$inst getName]] in the halo of [plain [$macro getName]]"
      }
    }
  }
  judge macros/keepout [expr {[llength $macros] > 0 && ![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] instances: [some $intruders 3]" : "no instance within [microns $halo] um of any macro"}]
}

# PINS
check pins/sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set bpins [$bterm getBPins]
    if {$wanted eq ""} {
      lappend wrong "$name has no side"
      continue
    }
    if {![llength $bpins]} {
      lappend wrong "$name is not placed"
      continue
    }
    foreach bpin $bpins {
      set box [$bpin getBBox]
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {$wanted ni $sides} {
        lappend wrong "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], not $wanted"
      }
    }
    incr count
  }
  judge pins/sides [expr {$count > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins: [some $wrong]" : "$count signal pins on their edges"}]
}

# PIN PLAN
# Every signal pin on the edge, layer and track that the plan gives it,
# the plan worked out again on this layout's die, tracks and SRAMs.
proc pin_edge {box} {
  global die
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  return [join $edges /]
}

# Each placed signal pin as edge, layer and centre along its edge (dbu).
set pin_places [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend pin_places [$bterm getName] [list $edge [[$box getTechLayer] getName] $along]
    }
  }
}

check pins/plan {
  source $pin_plan_file
  set plan [pin_plan $flow::bank_sram $flow::buffer_sram $flow::scan_chains]
  set wrong {}
  set planned [dict create]
  foreach entry $plan {
    lassign $entry name edge layer position
    dict set planned $name 1
    set wanted [list $edge $layer $position]
    if {![dict exists $pin_places $name]} {
      lappend wrong "pin $name is not placed, planned $edge $layer at [microns $position] um"
    } elseif {[dict get $pin_places $name] ne [list $wanted]} {
      set found [lmap place [dict get $pin_places $name] {
        lassign $place found_edge found_layer found_along
        format "%s %s at %s um" [expr {$found_edge eq "" ? "no edge" : $found_edge}] $found_layer [microns $found_along]
      }]
      lappend wrong "pin $name off its plan: [join $found {, }], planned $edge $layer at [microns $position] um"
    }
  }
  foreach name [dict keys $pin_places] {
    if {![dict exists $planned $name]} {
      lappend wrong "pin $name is not in the plan"
    }
  }
  judge pins/plan [expr {[llength $plan] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins: [some $wrong 3]" : "[llength $plan] signal pins where the plan puts them"}]
}

# Neighbours on an edge at least eight tracks of its pin layer apart.
set least_pin_tracks 8
check pins/spacing {
  set closest {}
  set close {}
  foreach edge {west east south north} {
    set along {}
    dict for {name places} $pin_places {
      foreach place $places {
        lassign $place found_edge layer position
        if {$found_edge eq $edge} {
          lappend along [list $position $name $layer]
        }
      }
    }
    set along [lsort -integer -index 0 $along]
    foreach lower [lrange $along 0 end-1] upper [lrange $along 1 end] {
      lassign $lower low_position low_name layer
      lassign $upper high_position high_name
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set step [lindex [expr {$edge in {west east} ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] 2]
      set tracks [expr {double($high_position - $low_position) / $step}]
      if {$closest eq "" || $tracks < [lindex $closest 0]} {
        set closest [list $tracks $edge]
      }
      if {$tracks < $least_pin_tracks} {
        lappend close [format "%s and %s %.1f tracks apart" $low_name $high_name $tracks]
      }
    }
  }
  if {$closest eq ""} {
    error "no two pins on one edge"
  }
  judge pins/spacing [expr {![llength $close]}] \
    [expr {[llength $close] ? "[llength $close] pairs under $least_pin_tracks tracks: [some $close 3]" : [format "closest neighbours %.1f tracks apart (%s edge), at least %d" {*}$closest $least_pin_tracks]}]
}

# ROUTING LAYERS
check pins/layers {
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > $top_signal_layer} {
          lappend high "[$bterm getName] on $layer"
        }
      }
    }
  }
  judge pins/layers [expr {![llength $high]}] \
    [expr {[llength $high] ? [some $high] : "every signal pin on M1 to M$top_signal_layer"}]
}

# RESERVED M7 TRACKS
# The M7 patterns must hold two of every three tracks of the layer's
# pitch. The third is left to the node top, so no shape of this block,
# supply straps and via landings included, may touch it.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_width [$m7 getWidth]
set reserved_offset ""

check tracks/pattern {
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "the layout has no M7 tracks"
  }
  set period [expr {3 * $m7_pitch}]
  set residues {}
  foreach x [$grid getGridX] {
    set residue [expr {($x - [$die xMin]) % $period}]
    if {$residue ni $residues} {
      lappend residues $residue
    }
  }
  set residues [lsort -integer $residues]
  set ok [expr {[llength $residues] == 2 && [lindex $residues 1] - [lindex $residues 0] in [list $m7_pitch [expr {2 * $m7_pitch}]]}]
  if {$ok} {
    foreach candidate [list 0 $m7_pitch [expr {2 * $m7_pitch}]] {
      set free [expr {([lindex $residues 0] + $candidate) % $period}]
      if {$free ni $residues} {
        set reserved_offset $free
      }
    }
  }
  set expected [expr {$flow::reserved_m7_pitch * $dbu == $period}]
  judge tracks/pattern [expr {$ok && $expected}] [format "M7 tracks at %s um from the die edge, period %s um; %s; the flow sets %s um" \
    [join [lmap residue $residues { microns $residue }] " and "] [microns $period] \
    [expr {$ok ? "every third track, at [microns $reserved_offset] um, is reserved" : "not two of every three tracks"}] \
    $flow::reserved_m7_pitch]
}

# Shapes as {layer x0 y0 x1 y1} from the special nets, the pins and, on a
# routed layout, the signal wires.
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc find_via {name} {
  global block tech
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [$tech findVia $name]
  }
  if {$via eq "NULL"} {
    error "via $name is in neither the DEF nor the technology"
  }
  return $via
}

proc special_shapes {} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          lappend shapes {*}[via_shapes $via $x $y]
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}

# The NETS section of the DEF, read as text: layer, points, vias and
# patches of every routed signal and clock net.
proc signal_shapes {file} {
  global tech
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    return {}
  }
  set finish [string first "\nEND NETS" $text $start]
  set tokens [regexp -all -inline {\S+} [string range $text $start $finish]]
  unset text
  set shapes {}
  set layer ""
  set point {}
  set count [llength $tokens]
  for {set at 0} {$at < $count} {incr at} {
    set token [lindex $tokens $at]
    switch -- $token {
      ROUTED - FIXED - COVER - NOSHIELD - NEW {
        set layer [lindex $tokens [incr at]]
        set point {}
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      }
      ( {
        if {$layer eq ""} continue
        set x [lindex $tokens [incr at]]
        set y [lindex $tokens [incr at]]
        if {[lindex $tokens [incr at]] ne ")"} {
          incr at
        }
        lassign [concat $point {"" ""}] last_x last_y
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        if {[llength $point]} {
          lappend shapes [list $layer [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
            [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        }
        set point [list $x $y]
      }
      RECT {
        lassign $point x y
        lassign [lrange $tokens [expr {$at + 2}] [expr {$at + 5}]] dx0 dy0 dx1 dy1
        lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr at 6
      }
      VIRTUAL {
        incr at 4
        set point [lrange $tokens [expr {$at - 2}] [expr {$at - 1}]]
      }
      MASK - STYLE - TAPERRULE {
        incr at
      }
      TAPER {}
      ; - + {
        set layer ""
      }
      default {
        if {$layer ne "" && [llength $point]} {
          lassign $point x y
          set via [find_via $token]
          lappend shapes {*}[via_shapes $via $x $y]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set layer [expr {$layer eq $bottom ? $top : $bottom}]
          set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
          if {[lindex $tokens [expr {$at + 1}]] in {N S E W FN FS FE FW}} {
            incr at
          }
        }
      }
    }
  }
  return $shapes
}

check tracks/free {
  if {$reserved_offset eq ""} {
    error "no reserved track, see tracks/pattern"
  }
  set period [expr {3 * $m7_pitch}]
  set half [expr {$m7_width / 2}]
  set shapes [special_shapes]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set signals [signal_shapes $placed_def]
  set blocked {}
  set m7_count 0
  foreach shape [concat $shapes $signals] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M7"} continue
    incr m7_count
    # The first reserved track at or left of the shape's right edge plus
    # half a wire, so a shape that reaches a track's wire is caught.
    set from [expr {[$die xMin] + $reserved_offset}]
    set track [expr {$from + (($x1 + $half - $from) / $period) * $period}]
    if {$track + $half > $x0 && $track - $half < $x1} {
      lappend blocked "[microns $x0]-[microns $x1] at y [microns $y0]"
    }
  }
  set routed [expr {[llength $signals] ? "with [llength $signals] signal shapes" : "no signal wires yet"}]
  judge tracks/free [expr {![llength $blocked]}] \
    [expr {[llength $blocked] ? "[llength $blocked] M7 shapes on reserved tracks: [some $blocked 3]" : "$m7_count M7 shapes, none on a reserved track ($routed)"}]
  set high {}
  foreach shape $signals {
    if {[layer_number [lindex $shape 0]] > $top_signal_layer} {
      lappend high [lindex $shape 0]
    }
  }
  judge wires/layers [expr {![llength $high]}] \
    [expr {[llength $high] ? "[llength $high] signal shapes on [lsort -unique $high]" : "no signal wire above M$top_signal_layer ($routed)"}]
}

# SCAN CHAINS
# Each chain runs from scan_in[n] through SI and QN of its flops to
# scan_out[n], with buffers or inverters between them.
proc through_cell {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# The scan flops and scan_out ports that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[through_cell [$inst getMaster]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# The port that drives a pin, back through buffers, inverters and clock gates.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[through_cell $master]} {
      set iterm [lindex [lmap one [$inst getITerms] { expr {[$one isInputSignal] ? $one : [continue]} }] 0]
    } elseif {[regexp {^ICG} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

check scan/chains {
  set channel [open $synchronizer_list]
  set synchronizers [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
  close $channel
  if {![llength $synchronizers]} {
    error "$synchronizer_list lists no synchronizer"
  }
  set problems {}
  set scan_flops [dict create]
  set synchronizer_flops 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    foreach path $synchronizers {
      if {[string first "$path." $name] == 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr synchronizer_flops
        if {[is_scan_flop $inst]} {
          lappend problems "synchronizer flop $name is a scan flop"
        }
      }
    }
    if {[is_scan_flop $inst]} {
      dict set scan_flops $inst 0
    }
  }
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    set roots {}
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or unconnected"
      lappend lengths 0
      continue
    }
    set net [$input getNet]
    set ending ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        set ending $item
        break
      }
      if {[dict get $scan_flops $item]} {
        lappend problems "chain $chain meets [plain [$item getName]] a second time"
        break
      }
      dict set scan_flops $item 1
      incr length
      set root [source_port [$item findITerm CLK]]
      if {$root ni $roots} {
        lappend roots $root
      }
      set enable [source_port [$item findITerm SE]]
      if {$enable ne "scan_en"} {
        lappend problems "[plain [$item getName]] takes SE from [expr {$enable eq "" ? "nothing" : $enable}]"
      }
      set last $item
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at the open QN of [plain [$item getName]]"
        break
      }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at $ending"
    }
    set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
    if {$roots ne [list $clock]} {
      lappend problems "chain $chain is clocked by [expr {[llength $roots] ? [join $roots " and "] : "nothing"}], not $clock"
    }
    lappend lengths $length
    incr chained $length
  }
  set loose [llength [lmap {inst used} $scan_flops { expr {$used ? [continue] : $inst} }]]
  if {$loose} {
    lappend problems "$loose scan flops are in no chain"
  }
  if {$synchronizer_flops != 2 * [llength $synchronizers]} {
    lappend problems "$synchronizer_flops flops in [llength $synchronizers] two-flop synchronizers"
  }
  judge scan/chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [some $problems 3]" : "$chain_count chains of $chained scan flops, each on its own clock from scan_in to scan_out, SE from scan_en, no synchronizer flop among them"}]

  set clk_lengths [lsort -integer [lreplace $lengths $cfg_chain $cfg_chain]]
  set shortest [lindex $clk_lengths 0]
  set longest [lindex $clk_lengths end]
  set cfg_length [lindex $lengths $cfg_chain]
  set ok [expr {$shortest > 0 && $longest - $shortest <= 1 && $cfg_length <= $longest}]
  judge scan/balance $ok "clk chains $shortest to $longest flops (within one of each other), cfg_clk chain $cfg_length (no longer than the clk chains)"
  set longest [expr {max($longest, $cfg_length)}]
  judge scan/length [expr {$longest <= $longest_chain}] "longest chain $longest flops (at most $longest_chain)"
}

finish
