# 1.0 GHZ GRADE
# Release 1.1's sources implemented afresh at a 1.0 ns clk by the release
# 1.0 rules, in a build folder of its own. Every difference from release
# 1.0 is a variable of those rules, set here by a nested make and nowhere
# else.
GRADE := build/1ghz
GRADE_DESIGN := design_1ghz.json
GRADE_SYN := $(GRADE)/syn
GRADE_PNR := $(GRADE)/pnr
GRADE_VIEWS := $(GRADE)/views
GRADE_SIM_DIR := $(GRADE)/tb
GRADE_SIGNOFF_CONFIG := signoff/orne_vmu_1ghz.toml
GRADE_SIGNOFF_DIR := build/signoff/orne_vmu_1ghz
FINAL_GRADE := $(GRADE_PNR)/7_eco

# Tree and threshold settings of the grade
GRADE_FLOW_OPTIONS := CLOCK_ROOT_DELAY="BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" VT_SWAP_SLACK=100

GRADE_MAKE = $(MAKE) --no-print-directory SYN=$(GRADE_SYN) PNR=$(GRADE_PNR) VIEWS=$(GRADE_VIEWS) \
  DESIGN_JSON=$(GRADE_DESIGN) FUNC_SDC=constraints/orne_vmu_1ghz_func.sdc SHIFT_SDC=constraints/orne_vmu_1ghz_shift.sdc \
  ECO_INPUT=$(GRADE)/signoff/eco_input SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
  SIM_DIR=$(GRADE_SIM_DIR) $(GRADE_FLOW_OPTIONS)

.PHONY: synth-1ghz place-1ghz cts-1ghz route-1ghz final-1ghz eco-1ghz hold-reports-1ghz equiv-1ghz

# STAGES
synth-1ghz:
	$(GRADE_MAKE) synth

place-1ghz:
	$(GRADE_MAKE) place

cts-1ghz:
	$(GRADE_MAKE) cts

route-1ghz:
	$(GRADE_MAKE) route

final-1ghz:
	$(GRADE_MAKE) final

# The grade's placed netlist against the 1.1 RTL, by the 1.0 rule, in a
# folder of its own
equiv-1ghz:
	$(GRADE_MAKE) equiv EQUIV_DIR=$(shell mkdir -p $(GRADE) && realpath $(GRADE))/equiv

eco-1ghz:
	$(GRADE_MAKE) eco
	$(MAKE) --no-print-directory hold-reports-1ghz

# HOLD AFTER THE THRESHOLD SWAPS
# Hold repair follows each swap round in the tree and routing stages. The
# worst hold ends of the tree stage (placement estimates) and of the final
# stage (the flow's own extraction) at SS, TT and FF, one corner a session.
hold-reports-1ghz:
	@status=0; \
	for corner in SS TT FF; do \
	  HOLD_DEF=$(GRADE_PNR)/4_cts.def HOLD_CORNER=$$corner HOLD_REPORT=$(GRADE_PNR)/reports/hold_cts_$$corner.txt \
	    FUNC_SDC=constraints/orne_vmu_1ghz_func.sdc openroad -no_init -no_splash -exit scripts/hold_report.tcl \
	    > $(GRADE_PNR)/hold_cts_$$corner.log 2>&1 || { tail -n 20 $(GRADE_PNR)/hold_cts_$$corner.log; status=1; }; \
	  HOLD_DEF=$(GRADE_PNR)/6_final.def HOLD_SPEF=$(GRADE_PNR)/6_final.spef HOLD_CORNER=$$corner \
	    HOLD_REPORT=$(GRADE_PNR)/reports/hold_final_$$corner.txt FUNC_SDC=constraints/orne_vmu_1ghz_func.sdc \
	    openroad -no_init -no_splash -exit scripts/hold_report.tcl \
	    > $(GRADE_PNR)/hold_final_$$corner.log 2>&1 || { tail -n 20 $(GRADE_PNR)/hold_final_$$corner.log; status=1; }; \
	  head -n 2 $(GRADE_PNR)/reports/hold_cts_$$corner.txt $(GRADE_PNR)/reports/hold_final_$$corner.txt; \
	done; \
	exit $$status

# OWN CHECKS ON THE GRADE'S LAYOUT
# The 1.0 targets, run by a nested make with the grade's settings and its
# final layout.
GRADE_OWN = $(GRADE_MAKE) FINAL=$(FINAL_GRADE) FINAL_KEY=$(GRADE_PNR)/eco.key

.PHONY: check-floorplan-1ghz check-slvt-1ghz scan-sim-1ghz xcheck-netlist-1ghz check-bumps-1ghz clock-report-1ghz \
  views-1ghz check-layout-views-1ghz trial-top-1ghz power-report-1ghz signoff-1ghz

check-floorplan-1ghz:
	SYNTH_NETLIST=$(GRADE_SYN)/orne_vmu.synth.v SYNCHRONIZERS=$(GRADE_SYN)/synchronizers.txt $(GRADE_OWN) check-floorplan

check-slvt-1ghz:
	$(GRADE_OWN) check-slvt

scan-sim-1ghz:
	SCAN_ORDER=$(GRADE_PNR)/scan_order.txt $(GRADE_OWN) scan-sim SCAN_NETLIST=$(FINAL_GRADE).v SCAN_DIR=$(GRADE)/scan

# The four-state check of the 1.1 netlist, on the grade's
xcheck-netlist-1ghz:
	$(MAKE) --no-print-directory xcheck-netlist-r11 R11_XCHECK_NETLIST=$(FINAL_GRADE).v \
	  R11_XCHECK_ORDER=$(GRADE_PNR)/scan_order.txt R11_SIM_DIR=$(GRADE_SIM_DIR)

check-bumps-1ghz:
	$(GRADE_OWN) check-bumps BUMP_DEF=$(FINAL_GRADE).def

# Insertion and skew of the grade's tree, and its mean clk arrival against
# that of the rebuilt release 1.0 layout at the same corners
clock-report-1ghz:
	$(MAKE) --no-print-directory clock-report-final FINAL_CLOCK_CORNERS="$(FINAL_CLOCK_CORNERS)" > $(GRADE_PNR)/clock_report_release_1.0.log 2>&1 \
	  || { tail -n 20 $(GRADE_PNR)/clock_report_release_1.0.log; exit 1; }
	$(GRADE_OWN) clock-report-final FINAL_CLOCK_CORNERS="$(FINAL_CLOCK_CORNERS)"
	python3 scripts/compare_clock_arrival.py --reference $(PNR)/reports/clock_report_final \
	  --layout $(GRADE_PNR)/reports/clock_report_final --corners $(FINAL_CLOCK_CORNERS)

power-report-1ghz:
	$(GRADE_OWN) power-report

# VIEWS OF THE GRADE
# The 1.0 view rules in the grade's folders, then the layout views held to
# those of the rebuilt release 1.0 layout, which the same rules make first.
# The grade's views are checked against its own DEF first, so that a
# broken view fails as such and not as a difference from release 1.0.
GRADE_VIEWS_MAKE = $(GRADE_OWN) VIEWS_SIGNOFF=$(GRADE_SIGNOFF_DIR)
RELEASE_LAYOUT_VIEWS = $(MAKE) --no-print-directory $(LAYOUT_VIEW_FILES) > $(GRADE_PNR)/views_release_1.0.log 2>&1 \
	  || { tail -n 20 $(GRADE_PNR)/views_release_1.0.log; exit 1; }

views-1ghz:
	$(RELEASE_LAYOUT_VIEWS)
	$(GRADE_VIEWS_MAKE) views
	python3 scripts/compare_slot_views.py $(VIEWS) $(GRADE_VIEWS)

check-layout-views-1ghz:
	$(RELEASE_LAYOUT_VIEWS)
	$(GRADE_VIEWS_MAKE) check-layout-views
	python3 scripts/compare_slot_views.py $(VIEWS) $(GRADE_VIEWS)

# The trial top on the grade's LEF
trial-top-1ghz:
	$(GRADE_VIEWS_MAKE) trial-top TRIAL_TOP_DIR=$(GRADE)/trial_top

# SIGN-OFF OF THE GRADE
# Release 1.0 is built first, since the grade's frozen items and clock
# arrival are held to its layout. Then the grade from its sources to GDS,
# the sign-off command with the grade's configuration, and the project's
# checks on the grade's layout. Every step runs whatever the others gave.
signoff-1ghz: $(FINAL).gds signoff/orne_vmu.power.toml
	$(GRADE_MAKE) $(FINAL_GRADE).gds
	@mkdir -p $(GRADE_PNR)/reports; failed=""; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory check-floorplan-1ghz > $(GRADE_PNR)/check_floorplan_final.log 2>&1 || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-slvt-1ghz > $(GRADE_PNR)/check_slvt_final.log 2>&1 || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory scan-sim-1ghz > $(GRADE_PNR)/scan_sim_final.log 2>&1 || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck-netlist-1ghz > $(GRADE_PNR)/xcheck_netlist.log 2>&1 || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory check-bumps-1ghz > $(GRADE_PNR)/check_bumps_final.log 2>&1 || failed="$$failed bumps"; \
	$(MAKE) --no-print-directory clock-report-1ghz > $(GRADE_PNR)/clock_report_final.log 2>&1 || failed="$$failed clock"; \
	$(MAKE) --no-print-directory views-1ghz > $(GRADE_PNR)/views.log 2>&1 || failed="$$failed views"; \
	$(MAKE) --no-print-directory hold-reports-1ghz > $(GRADE_PNR)/hold_reports.log 2>&1 || failed="$$failed hold-reports"; \
	tail -n 4 $(GRADE_PNR)/check_floorplan_final.log $(GRADE_PNR)/check_slvt_final.log $(GRADE_PNR)/scan_sim_final.log \
	  $(GRADE_PNR)/xcheck_netlist.log $(GRADE_PNR)/check_bumps_final.log $(GRADE_PNR)/clock_report_final.log $(GRADE_PNR)/views.log; \
	cat $(GRADE_PNR)/hold_reports.log; \
	cat $(GRADE_PNR)/reports/clock_report_final_SS.txt $(GRADE_PNR)/reports/clock_report_final_FF.txt; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz: failed:$$failed"; exit 1; fi

# PICTURE OF THE GRADE
# The routed grade for the documents, generated here and committed
doc/orne_vmu_1ghz_layout.png: $(GRADE_PNR)/eco.key scripts/picture.tcl | $(FINAL_GRADE).odb
	PICTURE_DEF=$(FINAL_GRADE).def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(GRADE_PNR)/picture_final.log 2>&1
