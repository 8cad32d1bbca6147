source [file join [file dirname [info script]] check_common.tcl]
set check_prefix trial_top_recheck

# INPUTS
# A top that the trial routed to an earlier LEF of the slot, read again
# with a later LEF of the same slot in its place. The top's wiring is kept
# as it was routed and only checked.
set block_lef [input TRIAL_LEF build/views/orne_vmu.lef]
set routed_def [input TRIAL_ROUTED_DEF build/trial_top/trial_top.def]
set out [input TRIAL_DIR build/trial_top_recheck]
set settings_file [input FLOW_SETTINGS flow/settings.tcl]
read_settings $settings_file {tech_lef cell_lefs signal_layers}
file mkdir $out

foreach path [list $block_lef $routed_def] {
  if {![file exists $path]} {
    judge inputs 0 "could not run: no $path"
    finish
  }
}

set_thread_count 3
read_lef $::flow::tech_lef
read_lef [lindex $::flow::cell_lefs 0]
read_lef $block_lef
read_def $routed_def
set db [ord::get_db]
set block [ord::get_db_block]
set instance [$block findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne "orne_vmu"} {
  judge inputs 0 "could not run: no orne_vmu instance u_block in $routed_def"
  finish
}

# WIRING
# Every net of the routed top must still hold its wire; a DEF that names a
# pin the later LEF lacks would have failed to read above.
check wiring {
  set bare {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  set nets [llength [$block getNets]]
  if {$nets == 0} {
    error "no nets in $routed_def"
  }
  judge wiring [expr {[llength $bare] == 0}] \
    "[expr {$nets - [llength $bare]}] of $nets nets of the routed top hold their wire[expr {[llength $bare] ? "; not [some $bare]" : ""}]"
}

# DRC
# The detailed router's checker on the routed top as it stands, so that a
# top wire that meets the later LEF's obstructions or notch metal is a
# marker. Nothing is routed again.
set drc_report $out/drc.rpt
file delete $drc_report
check drc {
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    error "the checker wrote no $drc_report"
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  judge drc [expr {$markers == 0}] "$markers DRC markers of the top routed to another LEF against $block_lef, see $drc_report"
}

finish
