# Usage: openroad -no_init -exit scripts/sram_clock_arrival.tcl
# ARRIVAL_DEF names the layout, ARRIVAL_SPEF sign-off's parasitics of the
# corner ARRIVAL_CORNER (SS, TT or FF). Prints the mean clk arrival at the
# registers and the arrival at each SRAM clock pin, functional mode, clocks
# as built. Sign-off lists no SRAM pin among its clock sinks. An arrival is
# the middle of the late and the early one, so that the constraints' OCV
# derates cancel as in sign-off's own mean.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting ARRIVAL_DEF build/r21/pnr/7_eco.def]
set corner [setting ARRIVAL_CORNER SS]
set spef [setting ARRIVAL_SPEF ""]
set sdc [setting FUNC_SDC constraints/orne_vmu_r20_func.sdc]
if {$spef eq ""} {
  puts "sram clock arrival: no parasitics given (ARRIVAL_SPEF)"
  exit 1
}

# VIEWS
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# REGISTERS
set registers [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"]
if {[llength $registers] == 0} {
  puts "sram clock arrival: no clk register found"
  exit 1
}
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set total 0.0
foreach pin $registers {
  set total [expr {$total + [arrival $pin]}]
}
set mean [expr {$total / [llength $registers]}]
puts [format "%s: mean clk arrival %.1f ps at %d register clock pins" $corner $mean [llength $registers]]

# SRAM CLOCK PINS
set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_sram.u_sram] -filter "is_clock==1"]
if {[llength $pins] != 15} {
  puts "sram clock arrival: [llength $pins] SRAM clock pins found, 15 expected"
  exit 1
}
foreach pin [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
  set arrival [arrival [get_pins $pin]]
  puts [format "%s: %-34s %6.1f ps (%+.1f against the registers' mean), slew %.1f ps" $corner $pin $arrival \
    [expr {$arrival - $mean}] [get_property [get_pins $pin] slew_max_rise]]
}
