# RELEASE 2.1
# Release 2.0's function and slot at less power, REVISION 0x00020100,
# implemented in build/r21 by the rules of tools/implementation.mk on
# release 2.0's floorplan, pin plan, bumps and grid.
IMPL_DESIGN_r21 := design_r21.json
IMPL_FUNC_SDC_r21 := constraints/orne_vmu_r20_func.sdc
IMPL_SHIFT_SDC_r21 := constraints/orne_vmu_r20_shift.sdc

# Release 2.0's floorplan, pins, grid, spares and port budgets, with the
# settings of release 2.1's trials (run records of the chain order, clock
# tree and sizing trials of release 2.1):
# - chains ordered by clock gate, each gate's flops walked nearest first
#   and the groups joined nearest first (CHAIN_ORDER=nearest);
# - setup repair before the tree aims 140 ps past zero, the 100 ps floor
#   and the 40 ps that the tree took in release 2.0, hold repair keeps the
#   floor, the ECO repairs setup to it, and threshold moves act only
#   below it;
# - a tree of BUFx6f to BUFx12f leaves under a BUFx8 root with a 45 ps leaf
#   slew aim, and one SLVT BUFx3 of root delay to keep the mean clk
#   arrival within 10 ps of release 2.0's.
# The supply sources are written from the 2.1 grid into a file of their
# own, which the slot check holds to release 2.0's. The IR estimate takes
# release 2.0's signed-off power. R21_OPTIONS adds the settings of a trial
# on the command line.
R21_OPTIONS ?=
IMPL_FLOW_OPTIONS_r21 := BUFFER_SRAM=fakeregfile_128x64 BUFFER_ORIENTATIONS="R0 MY" \
  FLOORPLAN_SCRIPT=flow/floorplan_r20.tcl PIN_PLAN_SCRIPT=flow/pin_plan_r20.tcl \
  POWER_SOURCES=signoff/orne_vmu_r21.power.toml SPARE_CELLS=1 SPARE_MARGIN=1 IR_PEAK_MW=56.2 \
  CHAIN_ORDER=nearest SETUP_MARGIN=140 HOLD_SETUP_MARGIN=100 ECO_SETUP_MARGIN=100 ECO_HOLD_MARGIN=7 VT_SWAP_SLACK=100 \
  CLOCK_BUFFERS="BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CLOCK_ROOT_BUFFER=BUFx8_ASAP7_75t_L CLOCK_LEAF_SLEW=45 CLOCK_ROOT_DELAY=BUFx3_ASAP7_75t_SL $(R21_OPTIONS)

IMPL_OWN_SLOT_r21 := no
IMPL_POWER_r21 := signoff/orne_vmu_r21.power.toml
IMPL_CHECKS_r21 := check-revision check-spares counters-sim

%-r21:
	@$(MAKE) --no-print-directory IMPL=r21 impl-$*

IMPL_XCHECK_r21 = xcheck-netlist-r20 R20_SIM_DIR=build/r21/tb R20_XCHECK_NETLIST=$(IMPL_FINAL).v \
  R20_XCHECK_ORDER=$(IMPL_PNR)/scan_order.txt XCHECK_ARGS=+release=2.1

# RELEASE 2.1 SIMULATION
# The 2.0 rules on the 2.1 design description, whose bench runs carry the
# 2.1 selection (+release=2.1), in a build folder of their own.
R21_SIM = $(MAKE) --no-print-directory DESIGN_JSON=design_r21.json SIM_DIR=build/r21/tb \
  SIM_MODELS="$(R20_SIM_MODELS)"

.PHONY: bench-r21 bench-verilator-r21 xcheck-r21 counters-sim-r21

bench-r21:
	$(R21_SIM) bench

bench-verilator-r21:
	$(R21_SIM) bench-verilator

xcheck-r21:
	$(R21_SIM) xcheck XCHECK_BENCH="$(R20_XCHECK)" XCHECK_ARGS=+release=2.1

counters-sim-r21:
	$(MAKE) --no-print-directory counters-sim-r20 R20_DESIGN=design_r21.json R20_SIM_DIR=build/r21/tb

# The stimulus digest of each run against the one that Verilator printed
# for it in sign-off's bench check of the 2.1 configuration
R21_DIGEST_LOGS ?= build/signoff/orne_vmu_r21/bench

.PHONY: bench-digests-r21

bench-digests-r21:
	scripts/compare_digests.sh build/r21/tb/logs $(R21_DIGEST_LOGS)
