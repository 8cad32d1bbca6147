source flow/settings.tcl
set def $::env(SPARE_DEF)
set table $::env(SPARE_ACCESS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# PROBE NETS
# The router records access points only on pins that have a net, and
# spare outputs are open, so each open spare pin gets a net of its own
# in this session. Nothing is written back to the layout.
set block [ord::get_db_block]
set spares {}
set probes 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  lappend spares $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    $iterm connect [odb::dbNet_create $block "access_probe_[incr probes]"]
  }
}

# PIN ACCESS
set_routing_layers -signal $signal_layers
pin_access

set channel [open $table w]
puts $channel "# access points of every spare pin in $def"
set without 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set count [llength [$iterm getPrefAccessPoints]]
    if {$count == 0} {
      incr without
    }
    puts $channel "[$inst getName] [[$iterm getMTerm] getName] $count"
  }
}
close $channel
puts "spare pin access: [llength $spares] spares, $probes open pins probed, $without pins without an access point"
