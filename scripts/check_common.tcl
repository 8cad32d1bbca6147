# Shared by the project's own layout checks, run in openroad from the
# project root. Inputs come from the environment, since openroad passes
# no arguments to a script.

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# OPEN ITEMS
# A failing item whose key stands in the pending list is open, not
# failed. A listed item that passes fails, so that its row is removed.
set pending_file [input PENDING signoff/pending]
set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    dict set pending $key [string trim [string range $line [string length $key] end]]
  }
  close $channel
}

set passed 0
set open 0
set failed 0

proc judge {name ok detail} {
  global passed open failed pending check_prefix
  set key "$check_prefix/$name"
  if {$ok && [dict exists $pending $key]} {
    incr failed
    puts [format "FAIL %-20s %s; it passes, so its row in the pending list must go" $name $detail]
  } elseif {$ok} {
    incr passed
    puts [format "PASS %-20s %s" $name $detail]
  } elseif {[dict exists $pending $key]} {
    incr open
    puts [format "OPEN %-20s %s (pending: %s)" $name $detail [dict get $pending $key]]
  } else {
    incr failed
    puts [format "FAIL %-20s %s" $name $detail]
  }
}

# A check that stops with an error counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $name 0 "could not run: $message"
  }
}

proc finish {} {
  global passed open failed
  puts "$passed passed, $open open, $failed failed"
  exit [expr {$failed > 0}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc some {items {count 4}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  return [join $shown ", "]
}

# FLOW SETTINGS
# Read in an interpreter of their own, apart from the checks' names.
proc read_settings {file names} {
  set settings [interp create]
  $settings eval [list array set env [array get ::env]]
  $settings eval [list source $file]
  namespace eval ::flow {}
  foreach name $names {
    set ::flow::$name [$settings eval [list set $name]]
  }
  interp delete $settings
}

proc read_layout {def} {
  read_lef $::flow::tech_lef
  foreach lef [concat $::flow::cell_lefs $::flow::macro_lefs] {
    read_lef $lef
  }
  read_def $def
}
