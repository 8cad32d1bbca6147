# The west, south and north edges keep release 1.0's rules, so that plan
# is worked out first and only its east edge is replaced.
source flow/pin_plan.tcl
rename pin_plan release_pin_plan

# EAST
# Two columns of buffer SRAMs give no lane a buffer of its own to centre
# on, so the east rule rests on the core alone: the four ld_data lanes
# centred in four equal bands of the core height, lane 0 at the top and
# bit 0 at the north end of each, and the handshake, tag, mask, last and
# error at the middle of the edge, between lanes 1 and 2.
proc pin_plan {bank_master buffer_master chains} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set plan [lsearch -all -inline -not -index 1 -exact [release_pin_plan $bank_master $buffer_master $chains] east]

  set band [expr {double([$core dy]) / 4}]
  foreach lane {0 1 2 3} {
    set names [lrange [bus ld_data 256] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend plan {*}[centred_row east $names [expr {[$core yMax] - ($lane + 0.5) * $band}]]
  }
  set control [concat ld_valid ld_ready [bus ld_tag 2] [bus ld_mask 4] ld_last ld_error]
  lappend plan {*}[centred_row east $control [expr {([$die yMin] + [$die yMax]) / 2}]]
  return $plan
}
