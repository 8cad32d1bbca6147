# Usage: openroad -no_init -exit scripts/reset_input_paths.tcl
# PATHS_DEF names the layout and PATHS_SPEF sign-off's parasitics of the
# corner PATHS_CORNER (SS, TT or FF); PATHS_SDC lists the functional
# constraints as sign-off's mode func reads them. For rst_n and cfg_rst_n
# it prints the path to the first stage of the reset synchronizer: the
# arrival at its D pin, the flop's setup, the bound that applies and the
# slack, with that flop's clock arrival, which the bound leaves out. It
# judges nothing, and stops when a path or a figure is missing.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting PATHS_DEF build/r21/pnr/7_eco.def]
set corner [setting PATHS_CORNER SS]
set spef [setting PATHS_SPEF ""]
set sdcs [setting PATHS_SDC "constraints/orne_vmu_r20_func.sdc constraints/orne_vmu_reset_inputs.sdc"]
proc give_up {message} {
  puts "reset input paths: $message"
  exit 1
}
if {$spef eq ""} {
  give_up "no parasitics given (PATHS_SPEF)"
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
foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# PATHS
# The worst path from each input to a register's data pin. The bypass gate
# that scan_mode closes in this mode also ends a path, but no register.
set data_pins [all_registers -data_pins]
foreach {port domain} {rst_n clk cfg_rst_n cfg_clk} {
  set found [find_timing_paths -from [get_ports $port] -to $data_pins -path_delay max -group_path_count 1]
  if {[llength $found] != 1} {
    give_up "no path from $port to a register"
  }
  set end [get_property $found endpoint]
  set flop [get_cells -of_objects $end]
  set clock_pin [get_pins -of_objects $flop -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} {
    give_up "no single clock pin on [get_full_name $flop]"
  }
  # The path's own figures come in seconds, properties in the user's ps.
  set arrival [expr {[$found data_arrival_time] * 1e12}]
  set required [expr {[$found data_required_time] * 1e12}]
  set setup [expr {[$found margin] * 1e12}]
  set slack [get_property $found slack]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  foreach figure [list $arrival $required $slack $setup $clock_arrival] {
    if {![string is double -strict $figure]} {
      give_up "no figure for $port at $corner"
    }
  }
  puts [format "%s %-9s to %s: arrival %.1f ps, setup %.1f ps, required %.1f ps (bound %.1f ps), slack %.1f ps; first stage's %s arrival %.1f ps" \
    $corner $port [get_full_name $end] $arrival $setup $required [expr {$required + $setup}] $slack $domain $clock_arrival]
}
