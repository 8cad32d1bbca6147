source flow/settings.tcl
set changed_file $results/changed_nets.txt

# SPLICED LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/scratch/spliced.def
set block [ord::get_db_block]

set channel [open $changed_file]
set changed {}
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $channel

set instances 0
set nets 0
set channel [open $results/scratch/dont_touch.txt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(instance|net) (.+)$} $line -> kind name]} continue
  if {$kind eq "instance"} {
    set object [$block findInst $name]
    incr instances
  } else {
    set object [$block findNet $name]
    incr nets
  }
  require {$object ne "NULL"} "dont_touch $kind $name of the edit is not in the spliced DEF"
  $object setDoNotTouch 1
}
close $channel

# CHECKS
# The router's rule check over the whole layout and antennas on the
# changed nets
set start [clock milliseconds]
file delete $reports/metal_route_check_drc.rpt
drt::check_drc -output_file $reports/metal_route_check_drc.rpt
set violations 0
if {[file exists $reports/metal_route_check_drc.rpt]} {
  set channel [open $reports/metal_route_check_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
set check_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set antennas 0
foreach name $changed {
  incr antennas [check_antennas -net $name]
}

# RELEASE 1.3.1 VIEWS
write_db $results/9_r131.odb
write_def $results/9_r131.def
write_verilog $results/9_r131.v

set channel [open $results/scratch/write_figures.txt w]
puts $channel "drc_whole_layout $violations"
puts $channel "drc_check_seconds [format %.1f $check_seconds]"
puts $channel "antennas $antennas"
puts $channel "dont_touch_restored $instances instances, $nets nets"
close $channel
puts "spliced layout: $violations rule violations, $antennas antenna violations on changed nets"
