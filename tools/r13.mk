# RELEASE 1.3
# Release 1.1's sources with REVISION, implemented afresh at 900 MHz by
# the release 1.0 rules in build/r13, with spare cells, by the rules of
# tools/implementation.mk.
IMPL_DESIGN_r13 := design_r13.json
IMPL_FUNC_SDC_r13 := constraints/orne_vmu_func.sdc
IMPL_SHIFT_SDC_r13 := constraints/orne_vmu_shift.sdc

# Spare islands after global placement, the grade's root delay, and the
# threshold swap on paths within 150 ps of failing
IMPL_FLOW_OPTIONS_r13 := SPARE_CELLS=1 CLOCK_ROOT_DELAY="BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" VT_SWAP_SLACK=150

IMPL_XCHECK_r13 = xcheck-netlist-r13 R13_XCHECK_NETLIST=$(IMPL_FINAL).v R13_XCHECK_ORDER=$(IMPL_PNR)/scan_order.txt

IMPL_CHECKS_r13 := check-revision check-spares

%-r13:
	@$(MAKE) --no-print-directory IMPL=r13 impl-$*

doc/orne_vmu_r13_layout.png:
	$(MAKE) --no-print-directory IMPL=r13 impl-picture

# OWN CHECKS OF RELEASE 1.3
impl-check-revision:
	$(IMPL_OWN) check-revision

impl-check-spares:
	$(IMPL_OWN) check-spares
