# PITCH AND LAYERS
set pin_pitch_tracks 8                 ;# between neighbouring pins, so the node top can reach each one
set pin_layers {west M4 east M4 south M5 north M5}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Origin and step of the layer's tracks along an edge: y tracks on the
# west and east, x tracks on the south and north.
proc pin_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no $layer tracks for the pins"
  }
  set pattern [expr {$edge in {west east} ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  return [list [lindex $pattern 0] [lindex $pattern 2]]
}

# A row of pins, one pitch apart, north to south on the west and east
# edges and west to east on the south and north. A "-" leaves one pitch
# empty. The entry at index anchor (a fraction centres the row) lands on
# the track nearest to centre.
proc pin_row {edge names centre anchor} {
  global pin_pitch_tracks pin_layers
  set layer [dict get $pin_layers $edge]
  lassign [pin_tracks $layer $edge] origin step
  set track [expr {$origin + round(double($centre - $origin) / $step) * $step}]
  set direction [expr {$edge in {west east} ? -1 : 1}]
  set entries {}
  set index 0
  foreach name $names {
    if {$name ne "-"} {
      set position [expr {round($track + $direction * ($index - $anchor) * $pin_pitch_tracks * $step)}]
      lappend entries [list $name $edge $layer $position]
    }
    incr index
  }
  return $entries
}

proc centred_row {edge names centre} {
  return [pin_row $edge $names $centre [expr {([llength $names] - 1) / 2.0}]]
}

# Macros of one master, in the order of the first index in their names
# (bank 0 to 6, buffer 0 to 3), which is the lane or bank of the RTL.
proc plan_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "no index in macro name [$inst getName]"
      }
      lappend found [list [scan $index %d] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# The plan as a list of {pin edge layer position}, the position in
# database units from the die's south-west corner. It rests on the die,
# the tracks and the SRAMs as placed, never on the netlist's logic.
proc pin_plan {bank_master buffer_master chains} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set plan {}

  # WEST
  # Request fields in the order of the request, then the store port with
  # its data lane by lane, each bus with bit 0 at its north end. clk and rst_n stay
  # at the middle of the edge, between store lanes 1 and 2, where the
  # clock tree starts.
  set request [concat req_valid req_ready req_store [bus req_tag 2] [bus req_base 11] [bus req_stride 11] [bus req_len 7]]
  set lanes {}
  foreach lane {0 1 2 3} {
    lappend lanes [lrange [bus st_data 256] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  }
  set west [concat $request - st_valid st_ready [lindex $lanes 0] - [lindex $lanes 1] - \
    clk rst_n - [lindex $lanes 2] - [lindex $lanes 3]]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  lappend plan {*}[pin_row west $west $middle [lsearch -exact $west clk]]

  # EAST
  # Load data lane j faces buffer SRAM j, bit 0 at the north end. The
  # handshake, tag, mask, last and error sit between buffers 1 and 2.
  set buffers [plan_macros $buffer_master]
  if {[llength $buffers] != 4} {
    error "expected 4 buffer SRAMs, found [llength $buffers]"
  }
  foreach inst $buffers lane {0 1 2 3} {
    set box [$inst getBBox]
    set names [lrange [bus ld_data 256] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend plan {*}[centred_row east $names [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set control [concat ld_valid ld_ready [bus ld_tag 2] [bus ld_mask 4] ld_last ld_error]
  set gap [expr {([[[lindex $buffers 1] getBBox] yMin] + [[[lindex $buffers 2] getBBox] yMax]) / 2}]
  lappend plan {*}[centred_row east $control $gap]

  # SOUTH
  # Under the register block, which takes the one place of the south row
  # that holds no bank: the span of the north bank with no bank below it.
  set north {}
  set south {}
  foreach inst [plan_macros $bank_master] {
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
      lappend north $box
    } else {
      lappend south $box
    }
  }
  set free {}
  foreach box $north {
    set below 0
    foreach other $south {
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
        set below 1
      }
    }
    if {!$below} {
      lappend free $box
    }
  }
  if {[llength $free] != 1} {
    error "expected one free place in the south row, found [llength $free]"
  }
  set register_x [expr {([[lindex $free 0] xMin] + [[lindex $free 0] xMax]) / 2}]
  set register [concat reg_req reg_ack reg_write [bus reg_addr 8] [bus reg_wdata 32] - cfg_clk cfg_rst_n - [bus reg_rdata 32]]
  lappend plan {*}[centred_row south $register $register_x]

  # NORTH
  # One scan_in and scan_out pair for each chain, spread over the core
  # width, with the enables at the middle.
  set chain_step [expr {double([$core dx]) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {[$core xMin] + ($chain + 0.5) * $chain_step}]
    lappend plan {*}[centred_row north [list "scan_in\[$chain\]" - "scan_out\[$chain\]"] $x]
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  lappend plan {*}[centred_row north {scan_en - scan_mode} $middle]
  return $plan
}

# The point on the die edge that place_pin takes, in microns.
proc pin_point {edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  switch $edge {
    west { set point [list [$die xMin] $position] }
    east { set point [list [$die xMax] $position] }
    south { set point [list $position [$die yMin]] }
    north { set point [list $position [$die yMax]] }
  }
  return [lmap value $point { format %.3f [expr {double($value) / $dbu}] }]
}
