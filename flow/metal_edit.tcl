source flow/settings.tcl
set start_db [flow_setting EDIT_START build/r13/pnr/7_eco.odb]
set connections_file $results/edit_connections.csv

read_views
read_db $start_db
source_tool_hook edit

set block [ord::get_db_block]

# Layout names escape the brackets that synthesis keeps in flat names.
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

# CONNECTIONS
# Each line names a pin, the net that it has in release 1.3 and the net
# that it takes. A pin on another net than the file says stops the edit.
set channel [open $connections_file]
gets $channel header
require {$header eq "instance,pin,from,to"} "$connections_file has no header"
set rows {}
while {[gets $channel line] >= 0} {
  lappend rows [split $line ,]
}
close $channel
require {[llength $rows] > 0} "$connections_file connects nothing"

set changed_nets [dict create]
set cleared {}
set created 0
foreach row $rows {
  lassign $row inst_name pin_name from_name to_name
  set inst [$block findInst [layout_name $inst_name]]
  require {$inst ne "NULL"} "no instance $inst_name"
  set iterm [$inst findITerm $pin_name]
  require {$iterm ne "NULL"} "no pin $inst_name/$pin_name"
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  require {$current_name eq [layout_name $from_name]} "$inst_name/$pin_name is on '$current_name', not '$from_name'"

  # dont_touch comes off only where the edit connects
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend cleared $inst_name
  }
  set net [$block findNet [layout_name $to_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $to_name]
    $net setSigType SIGNAL
    incr created
  }
  foreach touched [list $current $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend cleared [$touched getName]
    }
  }
  $iterm disconnect
  $iterm connect $net
  if {$current ne "NULL"} {
    dict set changed_nets [$current getName] 1
  }
  dict set changed_nets [$net getName] 1
}

# WIRES
# Every changed net loses its wire, which the routing stage lays again
set destroyed 0
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

set channel [open $results/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel $name
}
close $channel

set report [open $reports/edit.txt w]
puts $report "pins reconnected [llength $rows], nets created $created, nets changed [dict size $changed_nets], wires removed $destroyed"
puts $report "dont_touch cleared on [llength [lsort -unique $cleared]] objects: [lsort -unique $cleared]"
close $report

write_db $results/8_edit.odb
write_def $results/8_edit.def
write_verilog $results/8_edit.v
