# RELEASE 2.0
# The eight-slot derivative with 128x64 buffer SRAMs, implemented by the
# release 1.0 rules in build/r20 on an outline and floorplan of its own,
# by the rules of tools/implementation.mk.
IMPL_DESIGN_r20 := design_r20.json
IMPL_FUNC_SDC_r20 := constraints/orne_vmu_r20_func.sdc
IMPL_SHIFT_SDC_r20 := constraints/orne_vmu_r20_shift.sdc

# Buffer SRAMs in back-to-back columns on the release 2.0 floorplan and
# pin plan, supply sources of the new bump array, spare islands with one
# spare of every type over the sizing case, and release 1.3's threshold
# swap. No root delay, since no arrival is held to release 1.0's. The IR
# estimate takes release 1.3.1's signed-off peak power.
IMPL_FLOW_OPTIONS_r20 := BUFFER_SRAM=fakeregfile_128x64 BUFFER_ORIENTATIONS="R0 MY" \
  FLOORPLAN_SCRIPT=flow/floorplan_r20.tcl PIN_PLAN_SCRIPT=flow/pin_plan_r20.tcl \
  POWER_SOURCES=signoff/orne_vmu_r20.power.toml SPARE_CELLS=1 SPARE_MARGIN=1 VT_SWAP_SLACK=150 IR_PEAK_MW=55.1 \
  CHAIN_ORDER=gate SETUP_MARGIN=150 HOLD_SETUP_MARGIN=150 ECO_HOLD_MARGIN=7

# The slot is new: no clock arrival or views are held to release 1.0's,
# and sign-off takes the supply sources of the 2.0 grid.
IMPL_OWN_SLOT_r20 := no
IMPL_POWER_r20 := signoff/orne_vmu_r20.power.toml

# The counters' saturated branch is covered by the white-box run alone, so
# the release runs it with its own checks.
IMPL_CHECKS_r20 := check-revision check-spares counters-sim

%-r20:
	@$(MAKE) --no-print-directory IMPL=r20 impl-$*

IMPL_XCHECK_r20 = xcheck-netlist-r20 R20_XCHECK_NETLIST=$(IMPL_FINAL).v R20_XCHECK_ORDER=$(IMPL_PNR)/scan_order.txt
