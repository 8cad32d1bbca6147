source flow/settings.tcl
set scratch $results/scratch
set route_layers {M2 M5}
set changed_file $results/changed_nets.txt

# SCRATCH SESSION
# The design comes from the scratch DEF alone, in which every unchanged net
# is special wiring, so that the routers take it as fixed metal and route
# only the changed nets.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $scratch/held.def

set block [ord::get_db_block]
set channel [open $changed_file]
set changed {}
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $channel
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend regular [$net getName]
  }
}
require {[llength $regular] == [llength $changed]} \
  "the scratch DEF has [llength $regular] regular nets for [llength $changed] changed nets"

# GLOBAL ROUTE
# M1 is reached only through the pins, and nothing goes above M5.
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
global_route -critical_nets_percentage 0 -verbose

# DETAILED ROUTE
file delete $reports/metal_route_drc.rpt
set start [clock milliseconds]
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -output_drc $reports/metal_route_drc.rpt -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set violations 0
if {[file exists $reports/metal_route_drc.rpt]} {
  set channel [open $reports/metal_route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}

# A changed net left with one pin, such as a tie whose load moved away,
# needs no wire.
set routed 0
set single 0
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  require {$net ne "NULL"} "no net $name in the scratch design"
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
  } elseif {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend unrouted $name
  }
}
write_def $scratch/routed.def

set channel [open $scratch/route_figures.txt w]
puts $channel "nets_routed $routed"
puts $channel "nets_one_pin $single"
puts $channel "nets_unrouted [llength $unrouted] $unrouted"
puts $channel "drc $violations"
puts $channel "detailed_route_seconds [format %.1f $seconds]"
close $channel
puts "metal route: $routed of [llength $changed] changed nets routed, $single with one pin, [llength $unrouted] unrouted, $violations violations, detailed route [format %.1f $seconds] s"
