# IMPLEMENTATIONS OF THE SLOT
# A design implemented afresh by the release 1.0 rules in build/IMPL: the
# 1.0 GHz grade (IMPL=1ghz) and release 1.3 (IMPL=r13) for the slot of
# release 1.0, and release 2.0 (IMPL=r20) for a slot of its own. Every
# difference from release 1.0 is a variable of those rules, set by a
# nested make from the IMPL_ names below, which each implementation's
# include fills:
#   IMPL_DESIGN_tag, IMPL_FUNC_SDC_tag, IMPL_SHIFT_SDC_tag  sources and constraints
#   IMPL_FLOW_OPTIONS_tag                                  tree, threshold and spare settings
#   IMPL_XCHECK_tag                                        the four-state target and its variables
#   IMPL_CHECKS_tag                                        own checks beyond release 1.0's
#   IMPL_OWN_SLOT_tag                                      "no" for a derivative with a slot of
#                                                          its own (release 2.0): its clock arrival
#                                                          and views are not held to release 1.0's
# make TARGET-tag runs impl-TARGET with IMPL=tag.
IMPL_DIR = build/$(IMPL)
IMPL_SYN = $(IMPL_DIR)/syn
IMPL_PNR = $(IMPL_DIR)/pnr
IMPL_VIEWS = $(IMPL_DIR)/views
IMPL_SIM_DIR = $(IMPL_DIR)/tb
IMPL_SIGNOFF_CONFIG = signoff/orne_vmu_$(IMPL).toml
IMPL_SIGNOFF_DIR = build/signoff/orne_vmu_$(IMPL)
IMPL_FINAL = $(IMPL_PNR)/$(or $(IMPL_LAYOUT_$(IMPL)),7_eco)
IMPL_FINAL_KEY = $(IMPL_PNR)/$(or $(IMPL_LAYOUT_KEY_$(IMPL)),eco.key)
IMPL_FUNC_SDC = $(IMPL_FUNC_SDC_$(IMPL))

IMPL_MAKE = $(MAKE) --no-print-directory SYN=$(IMPL_SYN) PNR=$(IMPL_PNR) VIEWS=$(IMPL_VIEWS) \
  DESIGN_JSON=$(IMPL_DESIGN_$(IMPL)) FUNC_SDC=$(IMPL_FUNC_SDC) SHIFT_SDC=$(IMPL_SHIFT_SDC_$(IMPL)) \
  ECO_INPUT=$(IMPL_DIR)/signoff/eco_input SIGNOFF_CONFIG=$(IMPL_SIGNOFF_CONFIG) SIGNOFF_DIR=$(IMPL_SIGNOFF_DIR) \
  SIM_DIR=$(IMPL_SIM_DIR) $(IMPL_FLOW_OPTIONS_$(IMPL))

.PHONY: impl-synth impl-place impl-cts impl-route impl-final impl-eco impl-hold-reports impl-equiv

# STAGES
impl-synth:
	$(IMPL_MAKE) synth

impl-place:
	$(IMPL_MAKE) place

impl-cts:
	$(IMPL_MAKE) cts

impl-route:
	$(IMPL_MAKE) route

impl-final:
	$(IMPL_MAKE) final

# The placed netlist against the implementation's RTL, by the 1.0 rule, in
# a folder of its own
impl-equiv:
	$(IMPL_MAKE) equiv EQUIV_DIR=$(shell mkdir -p $(IMPL_DIR) && realpath $(IMPL_DIR))/equiv

impl-eco:
	$(IMPL_MAKE) eco
	$(MAKE) --no-print-directory IMPL=$(IMPL) impl-hold-reports

impl-reset-paths:
	$(IMPL_MAKE) reset-paths FINAL=$(IMPL_FINAL)

impl-reset-path-fault:
	$(IMPL_MAKE) reset-path-fault FINAL=$(IMPL_FINAL)

# The final layout alone, as the start of a later change
impl-base:
	$(IMPL_MAKE) eco

# The grid's supply sources for sign-off, and the static drop on the
# placed layout
impl-power-sources:
	$(IMPL_MAKE) power-sources

impl-ir:
	$(IMPL_MAKE) ir

# HOLD AFTER THE THRESHOLD SWAPS
# Hold repair follows each swap round in the tree and routing stages. The
# worst hold ends of the tree stage (placement estimates) and of the final
# stage (the flow's own extraction) at SS, TT and FF, one corner a session.
# The final stage must meet hold at every corner. The tree stage is only
# reported, since hold repair on global routes follows it.
HOLD_CORNERS ?= SS TT FF

impl-hold-reports:
	@status=0; \
	for corner in $(HOLD_CORNERS); do \
	  $(IMPL_FLOW_OPTIONS_$(IMPL)) HOLD_DEF=$(IMPL_PNR)/4_cts.def HOLD_CORNER=$$corner HOLD_REPORT=$(IMPL_PNR)/reports/hold_cts_$$corner.txt \
	    FUNC_SDC=$(IMPL_FUNC_SDC) openroad -no_init -no_splash -exit scripts/hold_report.tcl \
	    > $(IMPL_PNR)/hold_cts_$$corner.log 2>&1 || { tail -n 20 $(IMPL_PNR)/hold_cts_$$corner.log; status=1; }; \
	  $(IMPL_FLOW_OPTIONS_$(IMPL)) HOLD_DEF=$(IMPL_PNR)/6_final.def HOLD_SPEF=$(IMPL_PNR)/6_final.spef HOLD_CORNER=$$corner HOLD_MIN_SLACK=0 \
	    HOLD_REPORT=$(IMPL_PNR)/reports/hold_final_$$corner.txt FUNC_SDC=$(IMPL_FUNC_SDC) \
	    openroad -no_init -no_splash -exit scripts/hold_report.tcl \
	    > $(IMPL_PNR)/hold_final_$$corner.log 2>&1 || { tail -n 20 $(IMPL_PNR)/hold_final_$$corner.log; status=1; }; \
	  head -n 2 $(IMPL_PNR)/reports/hold_cts_$$corner.txt $(IMPL_PNR)/reports/hold_final_$$corner.txt; \
	done; \
	exit $$status

# OWN CHECKS ON THE IMPLEMENTATION'S LAYOUT
# The 1.0 targets, run by a nested make with the implementation's settings
# and its final layout.
IMPL_OWN = $(IMPL_MAKE) FINAL=$(IMPL_FINAL) FINAL_KEY=$(IMPL_FINAL_KEY)

.PHONY: impl-check-floorplan impl-check-slvt impl-scan-sim impl-xcheck-netlist impl-check-bumps impl-clock-report \
  impl-views impl-check-layout-views impl-check-layout-views-as-built impl-trial-top impl-power-report impl-signoff impl-picture

impl-check-floorplan:
	SYNTH_NETLIST=$(IMPL_SYN)/orne_vmu.synth.v SYNCHRONIZERS=$(IMPL_SYN)/synchronizers.txt $(IMPL_OWN) check-floorplan

impl-check-slvt:
	$(IMPL_OWN) check-slvt

impl-scan-sim:
	SCAN_ORDER=$(IMPL_PNR)/scan_order.txt $(IMPL_OWN) scan-sim SCAN_NETLIST=$(IMPL_FINAL).v SCAN_DIR=$(IMPL_DIR)/scan

# The four-state check of the implementation's sources, on its netlist
impl-xcheck-netlist:
	$(MAKE) --no-print-directory $(IMPL_XCHECK_$(IMPL))

impl-check-bumps:
	$(IMPL_OWN) check-bumps BUMP_DEF=$(IMPL_FINAL).def

# Insertion and skew of the implementation's tree, and its mean clk arrival
# against that of the rebuilt release 1.0 layout at the same corners
ifeq ($(IMPL_OWN_SLOT_$(IMPL)),no)
impl-clock-report:
	$(IMPL_OWN) clock-report-final FINAL_CLOCK_CORNERS="$(FINAL_CLOCK_CORNERS)"
else
impl-clock-report:
	$(MAKE) --no-print-directory clock-report-final FINAL_CLOCK_CORNERS="$(FINAL_CLOCK_CORNERS)" > $(IMPL_PNR)/clock_report_release_1.0.log 2>&1 \
	  || { tail -n 20 $(IMPL_PNR)/clock_report_release_1.0.log; exit 1; }
	$(IMPL_OWN) clock-report-final FINAL_CLOCK_CORNERS="$(FINAL_CLOCK_CORNERS)"
	python3 scripts/compare_clock_arrival.py --reference $(PNR)/reports/clock_report_final \
	  --layout $(IMPL_PNR)/reports/clock_report_final --corners $(FINAL_CLOCK_CORNERS)
endif

impl-power-report:
	$(IMPL_OWN) power-report

# VIEWS
# The 1.0 view rules in the implementation's folders, then the layout views
# held to those of the rebuilt release 1.0 layout, which the same rules make
# first. The implementation's views are checked against its own DEF first,
# so that a broken view fails as such and not as a difference from release
# 1.0.
IMPL_VIEWS_MAKE = $(IMPL_OWN) VIEWS_SIGNOFF=$(IMPL_SIGNOFF_DIR)
RELEASE_LAYOUT_VIEWS = $(MAKE) --no-print-directory $(LAYOUT_VIEW_FILES) > $(IMPL_PNR)/views_release_1.0.log 2>&1 \
	  || { tail -n 20 $(IMPL_PNR)/views_release_1.0.log; exit 1; }

ifeq ($(IMPL_OWN_SLOT_$(IMPL)),no)
impl-views:
	$(IMPL_VIEWS_MAKE) views

impl-check-layout-views:
	$(IMPL_VIEWS_MAKE) check-layout-views
else
impl-views:
	$(RELEASE_LAYOUT_VIEWS)
	$(IMPL_VIEWS_MAKE) views
	python3 scripts/compare_slot_views.py $(VIEWS) $(IMPL_VIEWS)

impl-check-layout-views:
	$(RELEASE_LAYOUT_VIEWS)
	$(IMPL_VIEWS_MAKE) check-layout-views
	python3 scripts/compare_slot_views.py $(VIEWS) $(IMPL_VIEWS)
endif

# The layout views' check alone on the views as they stand, for a copy of
# the build
impl-check-layout-views-as-built:
	$(IMPL_VIEWS_MAKE) check-layout-views-as-built

# The trial top on the implementation's LEF
impl-trial-top:
	$(IMPL_VIEWS_MAKE) trial-top TRIAL_TOP_DIR=$(IMPL_DIR)/trial_top

# The white-box run of the saturating stall counters on the
# implementation's sources (release 1.3.1 and later)
.PHONY: impl-counters-sim
impl-counters-sim:
	$(MAKE) --no-print-directory counters-sim-$(IMPL)

# SIGN-OFF
# Release 1.0 is built first, since the frozen items and the clock arrival
# are held to its layout (not for a derivative with a slot of its own, whose
# power sources come from IMPL_POWER_tag). Then the implementation from its sources to GDS,
# the sign-off command with its configuration, and the project's checks on
# its layout. Every step runs whatever the others gave. The layout views
# are made before sign-off, so that its copies of the build hold them for
# a planted fault of the views.
IMPL_OWN_CHECKS = check-floorplan check-slvt scan-sim xcheck-netlist check-bumps clock-report views \
  $(IMPL_CHECKS_$(IMPL)) $(if $(IMPL_NO_HOLD_REPORTS_$(IMPL)),,hold-reports)

impl-signoff: $(if $(filter no,$(IMPL_OWN_SLOT_$(IMPL))),,$(FINAL).gds) $(or $(IMPL_POWER_$(IMPL)),signoff/orne_vmu.power.toml)
	$(IMPL_MAKE) $(IMPL_FINAL).gds
	-$(IMPL_VIEWS_MAKE) layout-views
	@mkdir -p $(IMPL_PNR)/reports; failed=""; \
	signoff run $(IMPL_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(IMPL_SIGNOFF_DIR) || failed="$$failed sign-off"; \
	for check in $(IMPL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory IMPL=$(IMPL) impl-$$check > $(IMPL_PNR)/own_$$check.log 2>&1 || failed="$$failed $$check"; \
	done; \
	for check in $(IMPL_OWN_CHECKS); do tail -n 4 $(IMPL_PNR)/own_$$check.log; done; \
	cat $(IMPL_PNR)/reports/clock_report_final_SS.txt $(IMPL_PNR)/reports/clock_report_final_FF.txt; \
	if [ -n "$$failed" ]; then echo "signoff-$(IMPL): failed:$$failed"; exit 1; fi

# PICTURES
# The placed layout in the build folder
impl-picture-place: $(IMPL_PNR)/place.key scripts/picture.tcl | $(IMPL_PNR)/3_place.odb
	$(IMPL_FLOW_OPTIONS_$(IMPL)) PICTURE_DEF=$(IMPL_PNR)/3_place.def PICTURE_IMAGE=$(IMPL_PNR)/reports/place.png \
	  PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(IMPL_PNR)/picture.log 2>&1

# The routed layout for the documents, generated here and committed
impl-picture: $(IMPL_PNR)/eco.key scripts/picture.tcl | $(IMPL_FINAL).odb
	$(IMPL_FLOW_OPTIONS_$(IMPL)) PICTURE_DEF=$(IMPL_FINAL).def PICTURE_IMAGE=doc/orne_vmu_$(IMPL)_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(IMPL_PNR)/picture_final.log 2>&1

# POWER SPLIT
# Sign-off's power check on the final layout in a folder of its own (its
# extraction and workload run come with it), then the split of that power
# by group and net class at TT on sign-off's parasitics and activity, with
# leakage at every corner. Each corner is a session of its own with one
# thread, so the three run side by side.
# POWER_SPLIT_DIR and POWER_SPLIT_WORKLOAD take the split alone elsewhere
# and onto another activity file, for a planted fault.
IMPL_POWER_SIGNOFF = $(IMPL_DIR)/power_split/signoff
POWER_SPLIT_DIR ?= $(IMPL_DIR)/power_split
POWER_SPLIT_WORKLOAD ?= $(IMPL_POWER_SIGNOFF)/activity/activity.tcl
POWER_SPLIT_CORNERS = SS TT FF
POWER_SPLIT_TOLERANCE_PCT ?= 0.5
IMPL_POWER_SPLIT_ENV = $(IMPL_FLOW_OPTIONS_$(IMPL)) FLOW_RESULTS=$(IMPL_PNR) \
  POWER_SPLIT_ACTIVITY=$(POWER_SPLIT_WORKLOAD) POWER_SPLIT_PORTS=$(IMPL_POWER_SIGNOFF)/power/ports.sdc

.PHONY: impl-power-split impl-power-split-signoff impl-power-split-only
impl-power-split:
	$(IMPL_MAKE) eco
	$(MAKE) --no-print-directory IMPL=$(IMPL) impl-power-split-signoff
	$(MAKE) --no-print-directory IMPL=$(IMPL) impl-power-split-only

impl-power-split-signoff:
	@rm -rf $(IMPL_DIR)/power_split && mkdir -p $(IMPL_DIR)/power_split
	signoff run $(IMPL_SIGNOFF_CONFIG) -j $(PNR_THREADS) --only power --out $(IMPL_POWER_SIGNOFF) \
	  > $(IMPL_DIR)/power_split/signoff.log 2>&1 || { tail -n 20 $(IMPL_DIR)/power_split/signoff.log; exit 1; }
	@tail -n 3 $(IMPL_DIR)/power_split/signoff.log

# The split alone, on the sign-off folder as it stands
impl-power-split-only:
	@rm -rf $(POWER_SPLIT_DIR)/work $(POWER_SPLIT_DIR)/split.txt $(POWER_SPLIT_DIR)/split.json && mkdir -p $(POWER_SPLIT_DIR)/work
	@pids=""; \
	for corner in $(POWER_SPLIT_CORNERS); do \
	  parts=$$( [ $$corner = TT ] && echo all || echo leakage ); \
	  $(IMPL_POWER_SPLIT_ENV) POWER_SPLIT_CORNER=$$corner POWER_SPLIT_PARTS=$$parts POWER_SPLIT_LAYOUT=$(IMPL_FINAL).def \
	    POWER_SPLIT_PARASITICS=$(IMPL_POWER_SIGNOFF)/parasitics/TT.spef POWER_SPLIT_WORK=$(POWER_SPLIT_DIR)/work \
	    openroad -no_init -no_splash -threads 1 -exit scripts/power_split.tcl > $(POWER_SPLIT_DIR)/split_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(POWER_SPLIT_CORNERS); do grep -h "^power split" $(POWER_SPLIT_DIR)/split_$$corner.log || tail -n 5 $(POWER_SPLIT_DIR)/split_$$corner.log; done; \
	[ $$status = 0 ] || { echo "power-split-$(IMPL): a corner's session failed"; exit 1; }
	python3 scripts/power_split.py --work $(POWER_SPLIT_DIR)/work --config $(IMPL_SIGNOFF_CONFIG) \
	  --signoff $(IMPL_POWER_SIGNOFF)/report.json --spef $(IMPL_POWER_SIGNOFF)/parasitics/TT.spef \
	  --corners $(POWER_SPLIT_CORNERS) --tolerance-pct $(POWER_SPLIT_TOLERANCE_PCT) --max-unannotated-pct 5 \
	  --text $(POWER_SPLIT_DIR)/split.txt --json $(POWER_SPLIT_DIR)/split.json

# POWER ESTIMATE BEFORE ROUTING
# The same split on a stage's database with the placer's wire estimate and
# the workload activity of release 2.0's final netlist from its power
# split's sign-off run, matched by pin name, so that trials are judged
# before any routed run. The routed stages give the estimate's bias against
# the split.
STAGE ?= 3_place
POWER_ESTIMATE_SIGNOFF ?= build/r20/power_split/signoff
IMPL_POWER_ESTIMATE = $(IMPL_DIR)/power_estimate/$(STAGE)

.PHONY: impl-power-estimate
impl-power-estimate:
	$(IMPL_MAKE) $(IMPL_PNR)/$(STAGE).odb
	@test -f $(IMPL_PNR)/$(STAGE).def || { echo "power-estimate-$(IMPL): the flow writes no DEF for $(STAGE) (3_place, 4_cts, 6_final and 7_eco have one)"; exit 1; }
	@test -f $(POWER_ESTIMATE_SIGNOFF)/activity/activity.tcl || { echo "power-estimate-$(IMPL): no workload activity in $(POWER_ESTIMATE_SIGNOFF); run make power-split-r20 first"; exit 1; }
	@rm -rf $(IMPL_POWER_ESTIMATE) && mkdir -p $(IMPL_POWER_ESTIMATE)/work
	$(IMPL_FLOW_OPTIONS_$(IMPL)) FLOW_RESULTS=$(IMPL_PNR) POWER_SPLIT_ACTIVITY=$(POWER_ESTIMATE_SIGNOFF)/activity/activity.tcl \
	  POWER_SPLIT_PORTS=$(POWER_ESTIMATE_SIGNOFF)/power/ports.sdc POWER_SPLIT_CORNER=TT POWER_SPLIT_LAYOUT=$(IMPL_PNR)/$(STAGE).def \
	  POWER_SPLIT_PARASITICS=placement POWER_SPLIT_WORK=$(IMPL_POWER_ESTIMATE)/work \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_split.tcl > $(IMPL_POWER_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -n 20 $(IMPL_POWER_ESTIMATE)/estimate.log; exit 1; }
	python3 scripts/power_split.py --work $(IMPL_POWER_ESTIMATE)/work --config $(IMPL_SIGNOFF_CONFIG) \
	  $(if $(wildcard $(IMPL_DIR)/power_split/split.json),--reference $(IMPL_DIR)/power_split/split.json) \
	  --text $(IMPL_POWER_ESTIMATE)/estimate.txt --json $(IMPL_POWER_ESTIMATE)/estimate.json
