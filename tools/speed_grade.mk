# 1.0 GHZ GRADE
# Release 1.1's sources implemented afresh at a 1.0 ns clk by the release
# 1.0 rules in build/1ghz, by the rules of tools/implementation.mk.
IMPL_DESIGN_1ghz := design_1ghz.json
IMPL_FUNC_SDC_1ghz := constraints/orne_vmu_1ghz_func.sdc
IMPL_SHIFT_SDC_1ghz := constraints/orne_vmu_1ghz_shift.sdc

# Tree and threshold settings of the grade
IMPL_FLOW_OPTIONS_1ghz := CLOCK_ROOT_DELAY="BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" VT_SWAP_SLACK=100

# The four-state check of the 1.1 netlist, on the grade's
IMPL_XCHECK_1ghz = xcheck-netlist-r11 R11_XCHECK_NETLIST=$(IMPL_FINAL).v \
  R11_XCHECK_ORDER=$(IMPL_PNR)/scan_order.txt R11_SIM_DIR=$(IMPL_SIM_DIR)

%-1ghz:
	@$(MAKE) --no-print-directory IMPL=1ghz impl-$*

doc/orne_vmu_1ghz_layout.png:
	$(MAKE) --no-print-directory IMPL=1ghz impl-picture
