source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST CONTROLS
# Functional mode: clock gates follow their enables, the reset synchronizers stay in the reset path and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The node top holds the scan inputs low outside test, and with scan_en low they reach only the scan flops' SI pins.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {req_ready st_ready}]
set_load 10 [get_ports {ld_valid ld_data* ld_tag* ld_mask* ld_last ld_error}]
set_load 5 [get_ports {reg_ack reg_rdata*}]
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers, once a tree is built
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# REQUEST AND STORE PORTS (west, clk)
set west_inputs [get_ports {req_valid req_store req_tag* req_base* req_stride* req_len* st_valid st_data*}]
set west_outputs [get_ports {req_ready st_ready}]
set_input_delay -max 445 {*}$clk_edge $west_inputs
set_input_delay -min 0 {*}$clk_edge $west_inputs
set_output_delay -max 445 {*}$clk_edge $west_outputs
set_output_delay -min 0 {*}$clk_edge $west_outputs

# LOAD PORT (east, clk)
set east_inputs [get_ports ld_ready]
set east_outputs [get_ports {ld_valid ld_data* ld_tag* ld_mask* ld_last ld_error}]
set_input_delay -max 555 {*}$clk_edge $east_inputs
set_input_delay -min 0 {*}$clk_edge $east_inputs
set_output_delay -max 555 {*}$clk_edge $east_outputs
set_output_delay -min 0 {*}$clk_edge $east_outputs

# REGISTER PORT (south, cfg_clk)
set south_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -max 2500 {*}$cfg_edge $south_inputs
set_input_delay -min 0 {*}$cfg_edge $south_inputs
set_output_delay -max 2500 {*}$cfg_edge $south_outputs
set_output_delay -min 0 {*}$cfg_edge $south_outputs

# SCAN OUTPUTS
# The last chain ends in cfg_clk flops and the others in clk flops
set cfg_chain [expr {[llength [get_ports {scan_out[*]}]] - 1}]
set clk_scan_outputs {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
# The tester reads them only in shift. In this mode they get the east outputs' budget of 555 ps.
set_output_delay -max 555 {*}$clk_edge [get_ports $clk_scan_outputs]
set_output_delay -min 0 {*}$clk_edge [get_ports $clk_scan_outputs]
set_output_delay -max 555 {*}$cfg_edge [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay -min 0 {*}$cfg_edge [get_ports "scan_out\[$cfg_chain\]"]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Every path between them ends in a two-flop synchronizer or in a register whose
# load follows a synchronized handshake, so it is bounded to one clk period instead of timed, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and cfg_rst_n switch at any time and are sampled only by their reset synchronizers. The input delays
# only give each a clocked start, which the timer needs to see the synchronizer's first stage as constrained.
# The one-period bound of a crossing then replaces the setup check, and the hold check is dropped. Sign-off
# reads orne_vmu_reset_inputs.sdc after this file, whose tighter bound holds the 300 ps that the ports and
# registers document promises; the released layouts were built without it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
