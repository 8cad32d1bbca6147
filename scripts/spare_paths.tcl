source [file join [file dirname [info script]] check_common.tcl]
set check_prefix spare_paths

# INPUTS
set layout_def [input PATHS_DEF build/r131/pnr/9_r131.def]
set spef [input PATHS_SPEF build/r131/pnr/9_r131.spef]
set corner [input PATHS_CORNER SS]
set assignment_file [input PATHS_ASSIGNMENT build/r131/pnr/spare_assignment.csv]
set report_file [input PATHS_REPORT build/r131/pnr/reports/spare_paths_$corner.txt]
set sdc [input FUNC_SDC constraints/orne_vmu_func.sdc]

# ASSIGNMENT
# Every row of the change's spare assignment, one a pin
set rows {}
check assignment {
  foreach file [list $layout_def $spef $assignment_file] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  set channel [open $assignment_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[string trim [lindex $lines 0]] ne "counter,role,instance,master,pin,net"} {
    error "$assignment_file has no header counter,role,instance,master,pin,net"
  }
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 6} {
      error "unparsed row $line in $assignment_file"
    }
    lappend rows $fields
  }
  if {![llength $rows]} {
    error "$assignment_file assigns no spare"
  }
  judge assignment 1 "[llength $rows] pins in $assignment_file"
}
if {![llength $rows]} {
  finish
}

# VIEWS
# One corner a session, so that no other corner's delays mix in
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
  read_liberty $lib
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# OUTPUT PINS
# Each used spare's output pin, found in the layout
set outputs {}
check pins {
  set missing {}
  foreach row $rows {
    lassign $row counter role instance master pin net
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
      lappend missing "$instance (no instance)"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend missing "$instance/$pin (no pin)"
      continue
    }
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend missing "$instance/$pin (no net)"
      continue
    }
    lappend outputs [list $counter $role $instance $pin]
  }
  if {![llength $missing] && ![llength $outputs]} {
    error "no output pin among the assigned pins"
  }
  judge pins [expr {![llength $missing]}] [expr {[llength $missing]
    ? "[llength $missing] assigned pins missing from $layout_def: [some $missing]"
    : "[llength $outputs] used spare outputs in $layout_def"}]
}
if {![llength $outputs]} {
  finish
}

# WORST PATHS
# The worst setup and hold slack through each output in the summary, over
# every path group (clk, and the bounded crossings from cfg_clk), and the
# worst path of each group in full below it
set report [open $report_file w]
puts $report "Worst setup and hold paths through the used spare outputs at $corner, func, from $layout_def with $spef"
puts $report [format "%-8s %-14s %-28s %12s %12s" counter role pin setup_ps hold_ps]
set summary {}
foreach output $outputs {
  lassign $output counter role instance pin
  set through [get_pins $instance/$pin]
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  lassign $slacks setup hold
  puts $report [format "%-8s %-14s %-28s %12s %12s" $counter $role $instance/$pin \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  lappend summary [list $instance/$pin $setup $hold]
}
close $report
foreach output $outputs {
  lassign $output counter role instance pin
  foreach delay {max min} {
    report_checks -through [get_pins $instance/$pin] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report_file
  }
}

set channel [open $report_file]
puts [join [lrange [split [read $channel] "\n"] 0 [expr {[llength $outputs] + 1}]] "\n"]
close $channel

foreach entry $summary {
  lassign $entry name setup hold
  set untimed [expr {$setup eq "" || $hold eq ""}]
  judge $corner/$name [expr {!$untimed && $setup >= 0 && $hold >= 0}] \
    [expr {$untimed ? "no timed path through $name" : [format "setup %.1f ps, hold %.1f ps" $setup $hold]}]
}
puts "report $report_file"
finish
