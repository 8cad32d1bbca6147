# Usage: openroad -no_init -exit scripts/clock_report.tcl
# CLOCK_DEF names the layout (default build/pnr/4_cts.def), CLOCK_CORNER
# the corner (SS, the default, or FF), CLOCK_SPEF extracted parasitics
# (placement estimates without it), CLOCK_REPORT the report file.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def [setting CLOCK_DEF build/pnr/4_cts.def]
set corner [setting CLOCK_CORNER SS]
set spef [setting CLOCK_SPEF ""]
set report_file [setting CLOCK_REPORT build/pnr/reports/clock_report_$corner.txt]
set sdc [setting FUNC_SDC constraints/orne_vmu_func.sdc]

# TARGETS
# Insertion and skew at SS, in ps, at the flops and the SRAM clock pins.
set max_insertion 400.0
set max_skew 40.0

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

# CLOCKS AS BUILT
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SINKS
# Flops by their clock; SRAM clock pins by the clock that reaches them.
set macro_pins {}
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
foreach pin [get_pins -of_objects $sram_cells] {
  if {[regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} {
    lappend macro_pins $pin
  }
}
if {[llength $macro_pins] != 15} {
  error "expected 15 SRAM clock pins, found [llength $macro_pins]"
}

proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

set report [open $report_file w]
puts $report "Clock insertion and skew at $corner, [expr {$spef eq "" ? "placement estimates" : "extracted wires"}], from $def"
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s" clock sinks count mean_ps min_ps max_ps skew_ps]
set failures {}
foreach clock {clk cfg_clk} {
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  set srams {}
  foreach pin $macro_pins {
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock] >= 0} {
      lappend srams $pin
    }
  }
  if {![llength $flops]} {
    error "no flop on $clock"
  }
  set rows [list flops $flops]
  if {[llength $srams]} {
    lappend rows srams $srams all [concat $flops $srams]
  }
  foreach {kind pins} $rows {
    set times [lmap pin $pins {latency $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $pins] $mean $low $high $skew]
    if {$kind eq "all" || ($kind eq "flops" && ![llength $srams])} {
      set earliest [get_full_name [lindex $pins [lsearch -exact -real $times $low]]]
      set latest [get_full_name [lindex $pins [lsearch -exact -real $times $high]]]
      if {$corner eq "SS" && $high > $max_insertion} {
        lappend failures [format "%s insertion %.1f ps over %.0f ps, at %s" $clock $high $max_insertion $latest]
      }
      if {$corner eq "SS" && $skew > $max_skew} {
        lappend failures [format "%s skew %.1f ps over %.0f ps, from %s at %.1f ps to %s at %.1f ps" \
          $clock $skew $max_skew $earliest $low $latest $high]
      }
    }
  }
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {![llength $failures]} {
  puts $report [expr {$corner eq "SS" ? "PASS insertion under $max_insertion ps and skew under $max_skew ps on every clock" : "no targets at $corner"}]
}
close $report
puts [read [open $report_file]]
if {[llength $failures]} {
  exit 1
}
