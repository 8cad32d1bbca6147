source [file join [file dirname [info script]] check_common.tcl]
set check_prefix trial_top

# INPUTS
set block_lef [input TRIAL_LEF build/views/orne_vmu.lef]
set out [input TRIAL_DIR build/trial_top]
set settings_file [input FLOW_SETTINGS flow/settings.tcl]
read_settings $settings_file {platform tech_lef cell_lefs site signal_layers reserved_m7_pitch}
file mkdir $out

# TOP
# The block sits 10.368 um in from each edge of a top of its own, a
# multiple of the M7 and M5 pitch in x and of the M4 pitch in y, so that
# the kit's tracks in the top fall on the block's tracks and pins.
set margin 10.368
set band_width 20.0                    ;# um of the block that the buses cross
set free_offset 0.144                  ;# first free M7 track, after the block's tracks at 0.016 and 0.080
set detour_allowance 0.01              ;# share of the straight crossing that a bus net may add

set_thread_count 4
read_lef $::flow::tech_lef
read_lef [lindex $::flow::cell_lefs 0]
read_lef $block_lef
set db [ord::get_db]
set master [$db findMaster orne_vmu]
if {$master eq "NULL"} {
  judge lef 0 "no macro orne_vmu in $block_lef"
  finish
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# One top port for each signal pin of the block, of the same name and
# direction, so that each pin's net runs from the pin to the top's edge.
set buses [dict create]
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict update buses $base bus {
      if {![info exists bus]} {
        set bus [list $direction $bit $bit]
        lappend ports $base
      }
      lset bus 1 [tcl::mathfunc::max [lindex $bus 1] $bit]
      lset bus 2 [tcl::mathfunc::min [lindex $bus 2] $bit]
    }
  } else {
    dict set buses $name [list $direction]
    lappend ports $name
  }
}
set verilog $out/trial_top.v
set channel [open $verilog w]
puts $channel "module trial_top ([join $ports {, }]);"
foreach port $ports {
  set bus [dict get $buses $port]
  if {[llength $bus] == 3} {
    puts $channel "  [lindex $bus 0] \[[lindex $bus 1]:[lindex $bus 2]\] $port;"
  } else {
    puts $channel "  [lindex $bus 0] $port;"
  }
}
puts $channel "  orne_vmu u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design trial_top

set top_width [expr {$block_width + 2 * $margin}]
set top_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]] -site $::flow::site
source $::flow::platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# PORTS
# Each port faces its pin on the pin's layer and at its position along the
# edge, so that the straight route is the short one.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x0 == 0} {
    set location [list 0 [expr {$margin + ($y0 + $y1) / 2}]]
  } elseif {$x1 == $block_width} {
    set location [list $top_width [expr {$margin + ($y0 + $y1) / 2}]]
  } elseif {$y0 == 0} {
    set location [list [expr {$margin + ($x0 + $x1) / 2}] 0]
  } else {
    set location [list [expr {$margin + ($x0 + $x1) / 2}] $top_height]
  }
  place_pin -pin_name [$mterm getName] -layer $layer -location $location \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}

# BUSES
# One net from the north edge to the south edge on every free M7 track
# whose corridor lies in a band at the middle of the block.
set band_low [expr {$margin + ($block_width - $band_width) / 2}]
set band_high [expr {$band_low + $band_width}]
set bus_nets {}
set track [expr {$margin + $free_offset}]
while {$track < $band_high} {
  if {$track - $::flow::reserved_m7_pitch / 4 >= $band_low && $track + $::flow::reserved_m7_pitch / 4 <= $band_high} {
    set index [llength $bus_nets]
    set net [odb::dbNet_create $block bus_$index]
    $net setSigType SIGNAL
    foreach side {north south} y [list $top_height 0] io {INPUT OUTPUT} {
      set term [odb::dbBTerm_create $net bus_${index}_$side]
      $term setIoType $io
      place_pin -pin_name bus_${index}_$side -layer M7 -location [list $track $y] -pin_size {0.032 0.064} -force_to_die_boundary
    }
    lappend bus_nets $net
  }
  set track [expr {$track + $::flow::reserved_m7_pitch}]
}
puts [format "trial top %.3f x %.3f um, %d bus nets over %.3f to %.3f um of the block" \
  $top_width $top_height [llength $bus_nets] \
  [expr {$band_low - $margin}] [expr {$band_high - $margin}]]

# PIN ACCESS
# The router stops at the first pin without an access point, so its log
# is held to name that pin.
set signal_terms [lmap iterm [$instance getITerms] {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
}]
set started [clock seconds]
utl::redirectStringBegin
set reached [expr {![catch {pin_access} message]}]
set access_log [utl::redirectStringEnd]
puts -nonewline $access_log
if {$reached} {
  judge access 1 "every one of [llength $signal_terms] signal pins has an access point"
} else {
  set pin [regexp -inline {No access point for \S+} $access_log]
  judge access 0 "pin access stopped ($message)[expr {$pin ne "" ? ": [lindex $pin 0]" : ""}]"
}

# ROUTE
# The global router gives the free M7 tracks over the block less room than
# they hold and sent most buses round the block even on a good abstract.
# Each bus net is therefore given one straight M7 guide along its track,
# and the detailed router decides whether the wire fits. Where a bus had
# no room, a detailed router was seen to leave M2-M7 for M8 and M9, so a
# net on those layers fails below. A clean trial needs two iterations, and
# five bound the time that a failing one takes.
set drc_report $out/drc.rpt
file delete $drc_report
set routed 0
if {$reached} {
  set_routing_layers -signal $::flow::signal_layers
  global_route
  set m7 [[$db getTech] findLayer M7]
  set gcell_columns [[$block getGCellGrid] getGridX]
  lappend gcell_columns [expr {round($top_width * $dbu)}]
  foreach net $bus_nets {
    set x [[[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] xCenter]
    set column [lsearch -integer -bisect $gcell_columns $x]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [lindex $gcell_columns $column] 0 \
      [lindex $gcell_columns $column+1] [expr {round($top_height * $dbu)}]] 0
  }
  set routed [expr {![catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 5} message]}]
  write_def $out/trial_top.def
}
set route_seconds [expr {[clock seconds] - $started}]

# CHECKS
# Extent, length and top routing layer of a routed wire, from its points
proc wire_reach {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  set length 0
  set last {}
  set top 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
                  $odb::dbWireDecoder_TECH_VIA]} {
      set top [tcl::mathfunc::max $top [[$decoder getLayer] getRoutingLevel]]
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $length $top]
}

check wires {
  if {!$routed} {
    error "no routing ([expr {$reached ? $message : "pin access failed"}])"
  }
  set top_level [[[$db getTech] findLayer [lindex [split $::flow::signal_layers -] end]] getRoutingLevel]
  set unreached {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unreached [$net getName]
      continue
    }
    lassign [wire_reach $wire] x0 y0 x1 y1 length top
    if {$top > $top_level} {
      lappend unreached [$net getName]
      continue
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        lappend unreached [$net getName]
        break
      }
    }
  }
  set nets [llength [$block getNets]]
  judge wires [expr {[llength $unreached] == 0}] \
    "[expr {$nets - [llength $unreached]}] of $nets nets routed to every terminal on $::flow::signal_layers[expr {[llength $unreached] ? "; not [some $unreached]" : ""}]"
}

check drc {
  if {!$routed} {
    error "no routing ([expr {$reached ? $message : "pin access failed"}])"
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  judge drc [expr {$markers == 0}] "$markers DRC markers, see $drc_report"
}

# Each bus net must stay within the band and add at most a small share
# to the distance between its two ports.
check buses {
  if {!$routed} {
    error "no routing ([expr {$reached ? $message : "pin access failed"}])"
  }
  set detours {}
  foreach net $bus_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend detours [$net getName]
      continue
    }
    lassign [wire_reach $wire] x0 y0 x1 y1 length
    set ports [lmap term [$net getBTerms] {[$term getBBox] yCenter}]
    set crossing [expr {abs([lindex $ports 0] - [lindex $ports 1])}]
    if {$x0 < $band_low * $dbu || $x1 > $band_high * $dbu || $length > (1 + $detour_allowance) * $crossing} {
      lappend detours [$net getName]
    }
  }
  judge buses [expr {[llength $bus_nets] > 0 && [llength $detours] == 0}] \
    "[expr {[llength $bus_nets] - [llength $detours]}] of [llength $bus_nets] bus nets cross the block within the band[expr {[llength $detours] ? "; not [some $detours]" : ""}]"
}

puts [format "trial top: pin access and routing took %d s" $route_seconds]
finish
