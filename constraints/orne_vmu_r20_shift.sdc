source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# TEST CONTROLS
# Shift: every scan flop takes SI and every clock gate is open, the reset synchronizers are bypassed and the SRAMs are held disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {req_ready st_ready}]
set_load 10 [get_ports {ld_valid ld_data* ld_tag* ld_mask* ld_last ld_error}]
set_load 5 [get_ports {reg_ack reg_rdata*}]
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers, once a tree is built
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# SCAN CHAINS
# The last chain shifts on cfg_clk and the others on clk. The tester takes a quarter of the period each way.
set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay -max 2500 {*}$clk_edge [get_ports $clk_scan_inputs]
set_input_delay -min 0 {*}$clk_edge [get_ports $clk_scan_inputs]
set_output_delay -max 2500 {*}$clk_edge [get_ports $clk_scan_outputs]
set_output_delay -min 0 {*}$clk_edge [get_ports $clk_scan_outputs]
set_input_delay -max 2500 {*}$cfg_edge [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay -min 0 {*}$cfg_edge [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay -max 2500 {*}$cfg_edge [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay -min 0 {*}$cfg_edge [get_ports "scan_out\[$cfg_chain\]"]

# REQUEST, STORE AND LOAD PORTS (west and east, clk)
# The tester drives and reads the functional ports with the same quarter period as the chains.
set clk_inputs [get_ports {req_valid req_store req_tag* req_base* req_stride* req_len* st_valid st_data* ld_ready}]
set clk_outputs [get_ports {req_ready st_ready ld_valid ld_data* ld_tag* ld_mask* ld_last ld_error}]
set_input_delay -max 2500 {*}$clk_edge $clk_inputs
set_input_delay -min 0 {*}$clk_edge $clk_inputs
set_output_delay -max 2500 {*}$clk_edge $clk_outputs
set_output_delay -min 0 {*}$clk_edge $clk_outputs

# REGISTER PORT (south, cfg_clk)
set south_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -max 2500 {*}$cfg_edge $south_inputs
set_input_delay -min 0 {*}$cfg_edge $south_inputs
set_output_delay -max 2500 {*}$cfg_edge $south_outputs
set_output_delay -min 0 {*}$cfg_edge $south_outputs

# CLOCK CROSSINGS
# clk and cfg_clk come from separate tester channels and stay asynchronous. No chain crosses between them, and
# every functional path between them is bounded to one clk period as in functional mode, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# RESETS
# The tester holds rst_n and cfg_rst_n inactive for the whole shift. With scan_mode bypassing the reset
# synchronizers they would otherwise reach the ready and valid outputs in the same cycle, a path that shift never uses.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]
