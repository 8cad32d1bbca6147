# REVISION BITS
# Each REVISION bit is a tie-high and a tie-low cell. The one that the RTL
# chose drives one gate of the read multiplexer, and its twin drives nothing
# until a metal change moves the bit to it. Synthesis may join two inputs
# of that gate to the bit (an AO32 used as an AO22), which a metal change
# moves with the net, so the gate counts once. Both cells and the live net are
# kept from repair, and each pair goes beside its gate, the live cell next
# to it, so that both stay within a few um of the gate. Detailed placement
# legalizes them with the rest.
set block [ord::get_db_block]
set revision_pairs [dict create]
foreach cell [get_cells -quiet *.u_revision*.u_bit.u_tie_*] {
  if {![regexp {u_revision\[(\d+)\]\.u_bit\.u_tie_(high|low)$} [get_full_name $cell] -> bit level]} {
    error "REVISION cell [get_full_name $cell] has no bit number"
  }
  dict set revision_pairs $bit $level [sta::sta_to_db_inst $cell]
}

proc load_gates {loads} {
  return [lsort -unique [lmap iterm $loads {$iterm getInst}]]
}

proc tie_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL {}]
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    return [list $net $loads]
  }
  error "[$inst getName] has no output pin"
}

set core [$block getCoreArea]
set placed 0
foreach bit [lsort -integer [dict keys $revision_pairs]] {
  set pair [dict get $revision_pairs $bit]
  require {[dict exists $pair high] && [dict exists $pair low]} "REVISION bit $bit lacks one of its tie cells"
  set high [dict get $pair high]
  set low [dict get $pair low]
  lassign [tie_loads $high] high_net high_loads
  lassign [tie_loads $low] low_net low_loads

  # The live cell drives exactly one gate and its twin nothing
  if {[llength [load_gates $high_loads]] == 1 && [llength $low_loads] == 0} {
    set live $high
    set twin $low
    set live_net $high_net
    set load [lindex $high_loads 0]
  } elseif {[llength [load_gates $low_loads]] == 1 && [llength $high_loads] == 0} {
    set live $low
    set twin $high
    set live_net $low_net
    set load [lindex $low_loads 0]
  } else {
    error "REVISION bit $bit: the tie-high cell drives [llength $high_loads] pins and the tie-low cell [llength $low_loads], where one must drive pins of exactly one gate and the other none"
  }
  set_dont_touch [list $high $low $live_net]

  # West of the gate, or east of it at the core's west edge
  set gate [$load getInst]
  set gate_box [$gate getBBox]
  set live_width [[$live getMaster] getWidth]
  set twin_width [[$twin getMaster] getWidth]
  set y [$gate_box yMin]
  set live_x [expr {[$gate_box xMin] - $live_width}]
  set twin_x [expr {$live_x - $twin_width}]
  if {$twin_x < [$core xMin]} {
    set live_x [$gate_box xMax]
    set twin_x [expr {$live_x + $live_width}]
  }
  foreach inst [list $live $twin] x [list $live_x $twin_x] {
    $inst setOrient [$gate getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr placed
}
puts "REVISION: $placed tie pairs placed beside the read multiplexer"
