proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set final_netlist [setting READ_NETLIST build/r20/pnr/7_eco.v]
set parasitics [setting READ_SPEF build/signoff/orne_vmu_r20/parasitics/SS.spef]
set sdc [setting FUNC_SDC constraints/orne_vmu_r20_func.sdc]
set report_file [setting READ_REPORT build/r20/pnr/reports/buffer_read_SS.txt]

proc fail {message} {
  puts "BUFFER READ FAIL: $message"
  exit 1
}

# TARGETS
# The SRAM views are typical only, and the constraints must time their arcs
# at twice the cells' 5% late derate.
set sram_derate 1.10
set buffer_count 4

foreach file [list $final_netlist $parasitics $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# VIEWS
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $final_netlist
link_design $top

# CLOCKS AS BUILT
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Drivers that the parasitics leave out, by name, so that each path can be
# held to extracted wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# BUFFER SRAMS
set buffers [lsort [lmap cell [get_cells -filter "ref_name =~ $buffer_sram" *] {get_full_name $cell}]]
if {[llength $buffers] != $buffer_count} {
  fail "expected $buffer_count $buffer_sram instances in $final_netlist, found [llength $buffers]"
}

set rows {}
set failures {}
foreach buffer $buffers {
  set rclk [get_pins "$buffer/rclk"]
  set ends [find_timing_paths -from $rclk -through [get_pins "$buffer/rdata_out*"] -path_delay max]
  if {[llength $ends] == 0} {
    fail "no constrained path from $buffer/rclk through rdata_out"
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]
  set data_pin [get_property [lindex $points 0] pin]
  set data_name [get_full_name $data_pin]
  if {[string first "$buffer/rdata_out" $data_name] != 0} {
    fail "the path from $buffer/rclk starts at $data_name, not at rdata_out"
  }
  set endpoint [get_full_name [get_property [lindex $points end] pin]]

  # Wires of the path, the clock net into rclk included
  set drivers [lmap pin [get_pins -of_objects [get_nets -of_objects $rclk] -filter "direction == output"] {get_full_name $pin}]
  foreach point $points {
    lappend drivers [get_full_name [get_property $point pin]]
  }
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      fail "$driver on the read path of $buffer has no parasitics in $parasitics"
    }
  }

  # Macro arc: the launch at rclk against the Liberty table of the same
  # transition, which the delay calculator gives without derate
  set clock_arrival [get_property $rclk arrival_max_rise]
  set data_arrival [get_property [lindex $points 0] arrival]
  set arc [expr {$data_arrival - $clock_arrival}]
  set edge [lindex [get_timing_edges -from $rclk -to $data_pin] 0]
  set transition [expr {abs($data_arrival - [get_property $data_pin arrival_max_rise]) < 0.001 ? "rise" : "fall"}]
  set liberty [get_property $edge delay_max_$transition]
  if {$liberty <= 0} {
    fail "no Liberty delay on the arc $buffer rclk to $data_name"
  }
  set derate [expr {$arc / $liberty}]
  if {abs($derate - $sram_derate) > 0.0005} {
    lappend failures [format "%s: arc %.1f ps is %.4f x the Liberty %.1f ps, not %.2f" $buffer $arc $derate $liberty $sram_derate]
  }
  lappend rows [list $buffer $data_name $endpoint $clock_arrival $arc $liberty $derate $slack]
}

# REPORT
set report [open $report_file w]
puts $report "Buffer read at SS, func, $sdc, $final_netlist with $parasitics"
puts $report [format "%-26s %-16s %-42s %8s %8s %8s %7s %8s" buffer data endpoint rclk_ps arc_ps lib_ps derate slack_ps]
foreach row $rows {
  lassign $row buffer data_name endpoint clock_arrival arc liberty derate slack
  puts $report [format "%-26s %-16s %-42s %8.1f %8.1f %8.1f %7.3f %8.1f" \
    $buffer [lindex [split $data_name /] end] $endpoint $clock_arrival $arc $liberty $derate $slack]
}
puts $report ""
close $report
suppress_message STA 1010
foreach buffer $buffers {
  report_checks -from [get_pins "$buffer/rclk"] -through [get_pins "$buffer/rdata_out*"] -path_delay max \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
}

set report [open $report_file a]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "derate: $failure"
  }
  puts $report "BUFFER READ FAIL: [llength $failures] of [llength $rows] SRAM arcs without the [format %.2f $sram_derate] derate"
} else {
  set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 7}]]
  puts $report [format "BUFFER READ PASS: %d buffer SRAMs, every read arc at %.2f x Liberty, worst slack %.1f ps" \
    [llength $rows] $sram_derate $worst]
}
close $report

set channel [open $report_file]
set text [read $channel]
close $channel
puts $text
if {[llength $failures]} {
  exit 1
}
