# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK net leads back to,
# through buffers, inverters and clock gates.
set block [ord::get_db_block]
set clock_of_net [dict create]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  error "net [$net getName] has no driver"
}

proc clock_port {net} {
  global clock_of_net
  set key [$net getName]
  if {[dict exists $clock_of_net $key]} {
    return [dict get $clock_of_net $key]
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set port $driver
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock net $key passes [$inst getName], which is no buffer, inverter or clock gate"
      }
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  dict set clock_of_net $key $port
  return $port
}

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  require {[dict exists $domains $port]} "[$inst getName] is clocked from $port"
  set box [$inst getBBox]
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind driver
  set branch [expr {$kind eq "port" ? $driver : [[$driver getInst] getName]}]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $branch]
}

# CHAIN ORDER
# The clk flops are cut by x into stripes of equal count, one a chain,
# west to east as the scan pins stand on the north edge. Each chain runs
# down the west half of its stripe and back up the east half, so that it
# starts and ends near its pins. The cfg_clk flops form the last chain alike.
#
# With CHAIN_ORDER gate, the flops behind one clock gate follow each other,
# groups in the order of their mean place along that path. A step between
# two gated branches has no logic to hide their skew and took most of the
# hold buffers of location order.
#
# Placement lines up the same bit of every queue entry, so one gate's flops
# stand in a band of the stripe among those of its neighbours, and the gate
# order's path down and back up each band tripled the chains' wire. With
# CHAIN_ORDER nearest, each gate's flops are still kept together, but each
# group is entered at its end nearest the chain so far and walked from
# flop to nearest flop, and the next group is the one with the nearest end.
# CHAIN_ORDER window does the same in windows of CHAIN_WINDOW um of the
# stripe's height, north to south, and a gate whose flops reach over two
# windows is cut there.
proc stripe_order {flops} {
  global chain_order chain_window
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $flops $half end]]
  set path [concat $down $up]
  if {$chain_order eq "nearest"} {
    return [nearest_order $path [lindex $path 0]]
  }
  if {$chain_order eq "window"} {
    return [window_order $path]
  }
  if {$chain_order ne "gate"} {
    return $path
  }

  set groups [dict create]
  set rank 0
  foreach flop $path {
    dict lappend groups [lindex $flop 3] [list $rank $flop]
    incr rank
  }
  set placed {}
  dict for {branch members} $groups {
    set ranks [lmap member $members {lindex $member 0}]
    lappend placed [list [expr {double([tcl::mathop::+ {*}$ranks]) / [llength $ranks]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $placed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

proc distance {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

proc nearest_order {flops start} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set pending {}
  dict for {branch members} $groups {
    lappend pending [lsort -integer -index 2 $members]
  }
  set ordered {}
  set last $start
  while {[llength $pending] > 0} {
    set best -1
    set index 0
    foreach members $pending {
      foreach end [list [lindex $members 0] [lindex $members end]] {
        set length [distance $last $end]
        if {$best < 0 || $length < $best} {
          set best $length
          set chosen $index
          set entry $end
        }
      }
      incr index
    }
    set members [lindex $pending $chosen]
    set pending [lreplace $pending $chosen $chosen]
    set members [lsearch -all -inline -not -exact $members $entry]
    set last $entry
    lappend ordered $last
    while {[llength $members] > 0} {
      set best -1
      set index 0
      foreach flop $members {
        set length [distance $last $flop]
        if {$best < 0 || $length < $best} {
          set best $length
          set chosen $index
        }
        incr index
      }
      set last [lindex $members $chosen]
      set members [lreplace $members $chosen $chosen]
      lappend ordered $last
    }
  }
  return $ordered
}

proc window_order {path} {
  global chain_window block
  require {$chain_window > 0} "CHAIN_WINDOW is $chain_window um"
  set ys [lmap flop $path {lindex $flop 2}]
  set north [tcl::mathfunc::max {*}$ys]
  set south [tcl::mathfunc::min {*}$ys]
  set height [expr {$chain_window * [$block getDbUnitsPerMicron]}]
  set count [expr {max(1, round(double($north - $south) / $height))}]
  set windows [lrepeat $count {}]
  foreach flop $path {
    set window [expr {min($count - 1, (($north - [lindex $flop 2]) * $count) / ($north - $south + 1))}]
    lset windows $window [concat [lindex $windows $window] [list $flop]]
  }
  set ordered {}
  set last [lindex $path 0]
  foreach flops $windows {
    if {[llength $flops] == 0} continue
    set ordered [concat $ordered [nearest_order $flops $last]]
    set last [lindex $ordered end]
  }
  return $ordered
}

require {$chain_order in {location gate nearest window}} "CHAIN_ORDER is $chain_order, none of location, gate, nearest and window"
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chains [expr {$scan_chains - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $clk_flops]) / $clk_chains}]
  lappend chains [stripe_order [lrange $clk_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [stripe_order [dict get $domains cfg_clk]]

# STITCHING
# scan_in[i] feeds SI of the first flop, each QN feeds the next SI, and the
# last QN drives scan_out[i]. The constant that drove scan_out goes.
proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unread $input
    }
  }
}

set report [open $reports/scan_chains.txt w]
set order [open $results/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  require {[llength $flops] > 0} "chain $chain is empty"
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    puts $order "$chain [incr position] [$inst getName]"
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
  }
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$constant ne "NULL"} {
    remove_if_unread $constant
  }
  set domain [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
  puts $report "chain $chain $domain [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]"
}
close $report
close $order

set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
require {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "clk chains differ by more than one flop"
puts "scan chains: $clk_chains on clk of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one on cfg_clk of [llength [lindex $chains end]]"
