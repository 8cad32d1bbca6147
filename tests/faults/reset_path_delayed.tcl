# deliberate test bug: a planted fault, never part of a release.
#
# The routed layout with the path from rst_n to the first stage of the clk
# reset synchronizer lengthened by a chain of RESET_FAULT_CELLS buffers,
# placed beside that flop and routed as an ECO is, so that the reset input
# runs past the 300 ps bound of the functional constraints (ports and
# registers, Resets). Sign-off's slack check must fail on it. It writes the
# layout over FINAL.def and FINAL.odb of the build it is given, so it runs
# only on the copy that sign-off plants a fault in.
source flow/settings.tcl
read_views
set final [flow_setting FINAL build/pnr/7_eco]
set count [flow_setting RESET_FAULT_CELLS 16]
set cell [flow_setting RESET_FAULT_CELL BUFx2_ASAP7_75t_R]
read_db $final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THE FIRST STAGE
# The flop of u_clk_reset_sync that samples rst_n, stage_q[0].
set first_stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_reset_sync\.stage_q\\?\[0\\?\]} [$inst getName]] \
      && [string match DFF* [[$inst getMaster] getName]]} {
    set first_stage [$inst findITerm D]
  }
}
require {$first_stage ne "" && $first_stage ne "NULL"} "no first stage of u_clk_reset_sync found"
set flop [$first_stage getInst]
puts "reset fault: [$flop getName] ([[$flop getMaster] getName]) D on [[$first_stage getNet] getName]"

# THE CHAIN
# Each new buffer goes in ahead of the last one's input, beside the flop.
remove_fillers
global_route -start_incremental
lassign [$flop getLocation] x y
set load [get_pins "[$flop getName]/D"]
require {[llength $load] == 1} "the timer finds no pin [$flop getName]/D"
for {set k 0} {$k < $count} {incr k} {
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.54 * ($k % 8)}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
    -buffer_name reset_fault_buf_$k -net_name reset_fault_net_$k]
  set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
}

# Only the new buffers move while they are legalized.
set held {}
foreach inst [$block getInsts] {
  if {![string match reset_fault_buf* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/reset_fault_drc.rpt -verbose 0
fill_rows
write_db $final.odb
write_def $final.def
write_verilog $final.v
puts "reset fault: $count $cell ahead of [$flop getName]/D, layout written to $final.def"
