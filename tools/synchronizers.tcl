# Usage: tclsh tools/synchronizers.tcl ELABORATED.v TOP MODULE..
# Prints the instance path of every instance of the named modules, from the
# hierarchy that synthesis elaborates with its modules kept.
lassign $argv file top
set wanted [lrange $argv 2 end]
set channel [open $file]
set text [read $channel]
close $channel

set children [dict create]
set module ""
foreach line [split $text "\n"] {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set children $module {}
  } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type instance]} {
    dict lappend children $module [list $type [string trimleft $instance "\\"]]
  }
}

proc walk {module path} {
  global children wanted
  if {![dict exists $children $module]} {
    return
  }
  foreach child [dict get $children $module] {
    lassign $child type instance
    set full [expr {$path eq "" ? $instance : "$path.$instance"}]
    regsub {__[0-9a-f]+$} $type {} base
    if {$base in $wanted} {
      puts $full
    } else {
      walk $type $full
    }
  }
}
walk $top ""
