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
#   slew aim; once it is built, one SLVT BUFx2 of root delay and the root
#   taken to BUFx12, which put the mean clk arrival within 5 ps of release
#   2.0's at SS and FF (run record Release 2.1 closure).
# The spare islands are release 2.0's as planned there, with their cells.
# The supply sources are written from the 2.1 grid into a file of their
# own, which the slot check holds to release 2.0's. The IR estimate takes
# release 2.0's signed-off power. R21_OPTIONS adds the settings of a trial
# on the command line.
R21_OPTIONS ?=
IMPL_FLOW_OPTIONS_r21 := BUFFER_SRAM=fakeregfile_128x64 BUFFER_ORIENTATIONS="R0 MY" \
  FLOORPLAN_SCRIPT=flow/floorplan_r20.tcl PIN_PLAN_SCRIPT=flow/pin_plan_r20.tcl \
  POWER_SOURCES=signoff/orne_vmu_r21.power.toml SPARE_CELLS=1 SPARE_MARGIN=1 SPARE_PLAN=tests/cases/slot_r20/spare_islands.csv IR_PEAK_MW=56.2 \
  CHAIN_ORDER=nearest SETUP_MARGIN=140 HOLD_SETUP_MARGIN=100 ECO_SETUP_MARGIN=100 ECO_HOLD_MARGIN=7 VT_SWAP_SLACK=100 \
  CLOCK_BUFFERS="BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CLOCK_ROOT_BUFFER=BUFx8_ASAP7_75t_L CLOCK_LEAF_SLEW=45 CLOCK_ROOT_DELAY=BUFx2_ASAP7_75t_SL \
  CLOCK_ROOT_CELL=BUFx12_ASAP7_75t_L $(R21_OPTIONS)

IMPL_OWN_SLOT_r21 := no
IMPL_POWER_r21 := signoff/orne_vmu_r21.power.toml
IMPL_CHECKS_r21 := check-revision check-spares counters-sim check-slot check-slot-spares check-arrival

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

# SLOT OF RELEASE 2.0
# Release 2.1 keeps release 2.0's slot: the LEF's size and PIN sections,
# pin order, bump and grid views, supply sources, spare islands and
# sign-off's mean clk arrival at SS and FF. Obstructions follow the metal
# in the pin notches and may differ. Release 2.0's side is a set of
# extracts in tests/cases/slot_r20, written from its build by make
# slot-reference-r20 (after make eco-r20), so that make signoff-r21 needs
# no build of release 2.0.
IMPL_SLOT_REFERENCE_r21 := tests/cases/slot_r20
IMPL_SLOT_RELEASE_r21 := 2.0
IMPL_SLOT_SOURCES_r21 := signoff/orne_vmu_r20.power.toml

# The cell and macro LEFs of both releases, whose buffer SRAM is not the
# top level's default
SLOT_LEFS = $(filter-out %/$(BUFFER_SRAM).lef,$(GDS_LEFS)) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLOT_SIGNOFF_CLOCKS = signoff run $(IMPL_SIGNOFF_CONFIG) --only clocks $(SIGNOFF_JOBS) --out $(IMPL_DIR)/signoff_clocks

.PHONY: slot-reference-r20 impl-slot-clocks impl-check-slot impl-check-slot-as-built impl-check-slot-spares impl-check-arrival

slot-reference-r20:
	$(MAKE) --no-print-directory check-layout-views-r20
	python3 scripts/compare_slot_views.py --write $(IMPL_SLOT_REFERENCE_r21) build/r20/views --release 2.0
	python3 scripts/compare_spares.py $(IMPL_SLOT_REFERENCE_r21) --write --def build/r20/pnr/7_eco.def \
	  --islands build/r20/pnr/spare_islands.txt $(addprefix --lef ,$(SLOT_LEFS)) --release 2.0
	$(MAKE) --no-print-directory IMPL=r20 impl-slot-clocks
	python3 scripts/check_signoff_arrival.py --report build/r20/signoff_clocks/report.json \
	  --write $(IMPL_SLOT_REFERENCE_r21)/clock_arrival.csv --release 2.0

impl-slot-clocks:
	$(SLOT_SIGNOFF_CLOCKS)

# The supply sources are written again from the grid when it is newer,
# and the layout views are made, before the comparison. The comparison
# alone reads them as they stand, for a copy of the build.
impl-check-slot:
	$(IMPL_MAKE) power-sources
	$(IMPL_VIEWS_MAKE) layout-views
	$(MAKE) --no-print-directory IMPL=$(IMPL) impl-check-slot-as-built

impl-check-slot-as-built:
	python3 scripts/compare_slot_views.py $(IMPL_SLOT_REFERENCE_$(IMPL)) $(IMPL_VIEWS) --release $(IMPL_SLOT_RELEASE_$(IMPL)) \
	  --sources $(IMPL_SLOT_SOURCES_$(IMPL)) $(IMPL_POWER_$(IMPL))

impl-check-slot-spares:
	python3 scripts/compare_spares.py $(IMPL_SLOT_REFERENCE_$(IMPL)) --def $(IMPL_FINAL).def --islands $(IMPL_PNR)/spare_islands.txt \
	  $(addprefix --lef ,$(SLOT_LEFS)) --release $(IMPL_SLOT_RELEASE_$(IMPL))

# The figures of the whole sign-off run, or with ARRIVAL_RUN=clocks those
# of a clocks run of its own on the layout as it stands, as in a copy of
# the build with a planted fault
ARRIVAL_RUN ?=
impl-check-arrival:
	$(if $(filter clocks,$(ARRIVAL_RUN)),$(SLOT_SIGNOFF_CLOCKS) > $(IMPL_PNR)/signoff_clocks.log 2>&1 || tail -n 5 $(IMPL_PNR)/signoff_clocks.log)
	python3 scripts/check_signoff_arrival.py \
	  --report $(if $(filter clocks,$(ARRIVAL_RUN)),$(IMPL_DIR)/signoff_clocks,$(IMPL_SIGNOFF_DIR))/report.json \
	  --reference $(IMPL_SLOT_REFERENCE_$(IMPL))/clock_arrival.csv --release $(IMPL_SLOT_RELEASE_$(IMPL))

# TOP ROUTED TO RELEASE 2.0'S LEF
# The trial top routed to release 2.0's LEF, read again with release 2.1's
# LEF in its place and checked as it was routed, as a node top already
# routed to the slot would be. It needs release 2.0's build (make eco-r20),
# so make signoff-r21 leaves it out. RECHECK_LEF takes another LEF, such as
# one with a planted fault.
RECHECK_LEF ?= build/r21/views/orne_vmu.lef
RECHECK_DIR ?= build/r21/trial_top_recheck

.PHONY: trial-top-recheck-r21 impl-trial-top-lef
trial-top-recheck-r21:
	$(MAKE) --no-print-directory trial-top-r20
	$(MAKE) --no-print-directory IMPL=r21 impl-trial-top-lef
	@mkdir -p $(RECHECK_DIR)
	@TRIAL_LEF=$(RECHECK_LEF) TRIAL_ROUTED_DEF=build/r20/trial_top/trial_top.def TRIAL_DIR=$(RECHECK_DIR) \
	  $(TRIAL_TOP_RUN) scripts/trial_top_recheck.tcl > $(RECHECK_DIR)/recheck.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |passed, .* failed$$' $(RECHECK_DIR)/recheck.log; \
	  if [ $$status -ne 0 ]; then echo "trial top recheck: failed, see $(RECHECK_DIR)/recheck.log"; exit 1; fi

impl-trial-top-lef:
	$(IMPL_VIEWS_MAKE) $(IMPL_VIEWS)/orne_vmu.lef
