FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYN := build/syn
PNR := build/pnr
VIEWS := build/views
FINAL ?= $(PNR)/7_eco
FINAL_KEY := $(PNR)/eco.key
ECO_INPUT := build/signoff/eco_input
ECO_SPEFS := $(ECO_INPUT)/parasitics/SS.spef $(ECO_INPUT)/parasitics/FF.spef
FUNC_SDC ?= constraints/orne_vmu_func.sdc
SHIFT_SDC := constraints/orne_vmu_shift.sdc
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CONFIG := signoff/orne_vmu.toml

# The flow scripts take their folders, netlist and constraints from these,
# and tree, threshold and spare-cell settings where a build sets them;
# each default is release 1.0's.
export FUNC_SDC SHIFT_SDC
export FLOW_RESULTS = $(PNR)
export FLOW_NETLIST = $(SYN)/orne_vmu.synth.v
export FLOW_SYNCHRONIZERS = $(SYN)/synchronizers.txt
export ECO_PARASITICS = $(ECO_INPUT)/parasitics
export VIEWS_DIR = $(VIEWS)
# The element buffer's SRAM master, the floorplan and pin plan scripts and
# the supply sources for sign-off, each release 1.0's unless a build sets it
BUFFER_SRAM ?= fakeregfile_64x64
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_PLAN_SCRIPT ?= flow/pin_plan.tcl
POWER_SOURCES ?= signoff/orne_vmu.power.toml
export BUFFER_SRAM FLOORPLAN_SCRIPT PIN_PLAN_SCRIPT POWER_SOURCES
FLOW_OPTIONS := CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW CLOCK_ROOT_DELAY VT_SWAP_SLACK VT_SWAP_MAX_SLVT SPARE_CELLS SPARE_MARGIN BUFFER_ORIENTATIONS IR_PEAK_MW ECO_HOLD_MARGIN HOLD_SETUP_MARGIN CHAIN_ORDER CHAIN_WINDOW SETUP_MARGIN PLACE_DENSITY \
  RECOVER_POWER RECOVER_POWER_SLACK ECO_SETUP_MARGIN CLOCK_GATE_PLACEMENT CLOCK_TREE_OPTIONS CLOCK_LEAF_SLEW SPARE_PLAN
export $(FLOW_OPTIONS)
FLOW_OPTION_VALUES = $(foreach option,$(FLOW_OPTIONS),$(if $($(option)),$(option)=$($(option))))

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts route final eco equiv ir picture power-sources clock-report signoff FORCE

include tools/flow.mk
-include tools/sim.mk
-include tools/r11_sim.mk
-include tools/r13_sim.mk
-include tools/r131_sim.mk
-include tools/r20_sim.mk
include tools/scan.mk
-include formal/model.mk
-include formal/proofs.mk

# STAGES
synth: $(SYN)/orne_vmu.synth.v
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
place: $(PNR)/3_place.odb
cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
final: $(PNR)/6_final.odb
eco: $(PNR)/7_eco.gds
power-sources: $(POWER_SOURCES)

# STAGE KEYS
# A stage runs again only when the content of one of its inputs changes.
# Its key file lists the hashes of those inputs (the previous stage's key
# among them) and the tool version, and is rewritten only when that text
# changes, so that dates alone never start a stage.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYN)/synth.key: $(DESIGN_JSON) $(RTL_FILES) $(MACRO_MODELS) $(FUNC_SDC) tools/synth.tcl tools/synchronizers.tcl FORCE
	$(call write_key,$(SYNTH_VERSION))

$(PNR)/floorplan.key: $(SYN)/synth.key $(FUNC_SDC) flow/settings.tcl $(FLOORPLAN_SCRIPT) flow/pin_plan.tcl \
  $(filter-out flow/pin_plan.tcl,$(PIN_PLAN_SCRIPT)) flow/scan_insert.tcl FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/pdn.key: $(PNR)/floorplan.key flow/settings.tcl flow/pdn.tcl FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/place.key: $(PNR)/pdn.key $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/revision_place.tcl flow/spare_cells.tcl \
  flow/scan_stitch.tcl $(SPARE_PLAN) $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/cts.key: $(PNR)/place.key $(FUNC_SDC) flow/settings.tcl flow/cts.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/route.key: $(PNR)/cts.key $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/route.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/final.key: $(PNR)/route.key $(SHIFT_SDC) $(PNR)/decap_capacitance.txt flow/settings.tcl flow/finish.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(PNR)/eco.key: $(PNR)/final.key $(ECO_SPEFS) $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/eco.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

FORCE:

# ECO INPUT
# Sign-off's own extraction of the final stage's layout, one SPEF a corner,
# for the ECO stage. The configuration's layout variable points sign-off at
# that layout instead of the ECO stage's.
$(ECO_SPEFS) &: $(PNR)/final.key | $(PNR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=6_final $(SIGNOFF_JOBS) --out $(ECO_INPUT) \
	  > $(PNR)/eco_input.log 2>&1 || { tail -n 20 $(PNR)/eco_input.log; exit 1; }
	@for spef in $(ECO_SPEFS); do test -s $$spef || { echo "sign-off wrote no $$spef"; exit 1; }; done

# DECAP CAPACITANCE
# Each DECAP cell of the kit between VDD and VSS at TT, simulated on the
# kit's extracted cell netlists, for the capacitance that the fill records.
$(PNR)/decap_capacitance.txt: scripts/decap_capacitance.py
	@mkdir -p $(@D)
	python3 scripts/decap_capacitance.py --out $@ > $(PNR)/decap_capacitance.log 2>&1 || { tail -n 20 $(PNR)/decap_capacitance.log; exit 1; }

# GDS
# KLayout streams the ECO stage's DEF with the platform's layer map and fills
# each cell from the kit's cell libraries, keeping cells as instances. The
# SRAMs have no layout in the kit and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/$(BUFFER_SRAM).lef

$(PNR)/7_eco.gds: $(PNR)/eco.key flow/gds_merge.py | $(PNR)/7_eco.odb
	klayout -zz -r flow/gds_merge.py -rd def_file=$(PNR)/7_eco.def -rd out=$@ -rd top=orne_vmu \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='fake.*' > $(PNR)/gds_merge.log 2>&1 || { tail -n 20 $(PNR)/gds_merge.log; exit 1; }

# SIGN-OFF
# The whole level from its sources to the ECO stage's GDS, then the
# sign-off command and the project's own checks on that layout. Every step
# runs whatever the others gave, and the target fails if any of them failed.
SIGNOFF_DIR := build/signoff/orne_vmu
SIGNOFF_JOBS := -j 8
SIGNOFF_ARGS ?=                         # for the whole run alone, such as --record or --release

signoff: $(FINAL).gds signoff/orne_vmu.power.toml
	@failed=""; \
	signoff run signoff/orne_vmu.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory check-floorplan > $(PNR)/check_floorplan_final.log 2>&1 || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-slvt > $(PNR)/check_slvt_final.log 2>&1 || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL).v > $(PNR)/scan_sim_final.log 2>&1 || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck > $(PNR)/xcheck.log 2>&1 || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory check-bumps BUMP_DEF=$(FINAL).def > $(PNR)/check_bumps_final.log 2>&1 || failed="$$failed bumps"; \
	$(MAKE) --no-print-directory clock-report-final > $(PNR)/clock_report_final.log 2>&1 || failed="$$failed clock"; \
	$(MAKE) --no-print-directory views > $(PNR)/views.log 2>&1 || failed="$$failed views"; \
	tail -n 4 $(PNR)/check_floorplan_final.log $(PNR)/check_slvt_final.log $(PNR)/scan_sim_final.log \
	  $(PNR)/xcheck.log $(PNR)/check_bumps_final.log $(PNR)/views.log; \
	cat $(PNR)/reports/clock_report_final_SS.txt $(PNR)/reports/clock_report_final_FF.txt; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# OWN CHECKS ON THE FINAL LAYOUT
# They read the final layout as it stands and build nothing, so that they
# can also run on a copy of the build with a fault planted in it.
.PHONY: check-floorplan check-slvt check-revision clock-report-final final-name
FINAL_CLOCK_CORNERS ?= SS FF

check-floorplan:
	PLACED_DEF=$(FINAL).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-slvt:
	PLACED_DEF=$(FINAL).def openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# Each REVISION bit's chosen tie cell drives one pin in the fan-in cone of
# its reg_rdata bit, and its twin lies beside it. Only release 1.3 has them.
check-revision:
	python3 scripts/check_revision.py --netlist $(FINAL).v --def $(FINAL).def --rtl $(filter %/vmu_regs.sv,$(RTL_FILES))

# The reset inputs' paths to the first stages of their synchronizers at SS,
# TT and FF on sign-off's parasitics, under the functional constraints and
# the reset inputs' bound that sign-off reads after them. A report: it
# judges nothing, and fails only when a path or a figure is missing.
RESET_INPUTS_SDC := constraints/orne_vmu_reset_inputs.sdc
.PHONY: reset-paths
reset-paths:
	@mkdir -p $(PNR)/reports; \
	for corner in SS TT FF; do \
	  PATHS_DEF=$(FINAL).def PATHS_CORNER=$$corner PATHS_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	  PATHS_SDC="$(FUNC_SDC) $(RESET_INPUTS_SDC)" openroad -no_init -no_splash -exit scripts/reset_input_paths.tcl \
	    > $(PNR)/reports/reset_paths_$$corner.log 2>&1 || { tail -n 3 $(PNR)/reports/reset_paths_$$corner.log; exit 1; }; \
	  grep -E '^(SS|TT|FF) ' $(PNR)/reports/reset_paths_$$corner.log; \
	done

clock-report-final:
	@status=0; \
	for corner in $(FINAL_CLOCK_CORNERS); do \
	  CLOCK_DEF=$(FINAL).def CLOCK_SPEF=$(FINAL).spef CLOCK_CORNER=$$corner \
	  CLOCK_REPORT=$(PNR)/reports/clock_report_final_$$corner.txt \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# SPARE REACH
# Spares of each type within reach of every unit's region, the sizing case
# at the stall counters, the hold estimates at FF and the access of every
# spare pin, on the final layout. The router's pin-access step writes the
# access table in a session of its own.
SPARE_ACCESS = $(PNR)/reports/spare_pin_access.txt
SPARE_LIBERTY := $(addprefix $(ASAP7_LIB)/,asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz fakeram_256x64.lib)
.PHONY: check-spares

check-spares:
	@mkdir -p $(PNR)/reports
	@rm -f $(SPARE_ACCESS)
	$(call logged,SPARE_DEF=$(FINAL).def SPARE_ACCESS=$(SPARE_ACCESS) $(LAYPNR_VIEWS) scripts/spare_pin_access.tcl,$(PNR)/spare_pin_access.log)
	python3 scripts/check_spare_reach.py --def $(FINAL).def --access $(SPARE_ACCESS) --islands $(PNR)/spare_islands.txt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --liberty ,$(SPARE_LIBERTY)) $(if $(SPARE_MARGIN),--margin $(SPARE_MARGIN))

# The final layout's base name, for scripts outside make
final-name:
	@echo $(FINAL)

# RUN SUMMARY
# The figures of every stage that has run, each with its wall time and
# peak memory.
define join_summary
	@for stage in place cts route final eco; do \
	  if [ -f $(PNR)/reports/$${stage}_summary.txt ]; then \
	    cat $(PNR)/reports/$${stage}_summary.txt; \
	    case $$stage in place) time=3_place;; cts) time=4_cts;; route) time=5_route;; final) time=6_final;; eco) time=7_eco;; esac; \
	    echo "run_time $$(cat $(PNR)/$$time.time 2>/dev/null)"; \
	  fi; \
	done > $(PNR)/reports/summary.txt
endef

# CLOCK REPORT
# Insertion and skew of each clock at the flops and SRAM clock pins, at
# SS (held to the targets) and FF, on the tree as built.
clock-report: $(PNR)/reports/clock_report_SS.txt

$(PNR)/reports/clock_report_SS.txt: $(PNR)/cts.key scripts/clock_report.tcl | $(PNR)/4_cts.odb
	CLOCK_CORNER=FF openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(PNR)/clock_report_FF.log 2>&1 || { tail -n 20 $(PNR)/clock_report_FF.log; exit 1; }
	CLOCK_CORNER=SS openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(PNR)/clock_report_SS.log 2>&1 || { tail -n 20 $(PNR)/clock_report_SS.log; exit 1; }

# PICTURE
# OpenROAD reads the placed DEF, since it cannot read the router's database.
picture: build/pnr/reports/place.png doc/orne_vmu_layout.png

build/pnr/reports/place.png: $(PNR)/place.key scripts/picture.tcl | $(PNR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl > $(PNR)/picture.log 2>&1

# The routed block for the documents, generated here and committed
doc/orne_vmu_layout.png: $(PNR)/eco.key scripts/picture.tcl | $(PNR)/7_eco.odb
	PICTURE_DEF=$(PNR)/7_eco.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(PNR)/picture_final.log 2>&1

# CI
# The checks that run on every landing, in the order scripts/ci.sh gives.
.PHONY: ci
ci:
	bash scripts/ci.sh

# BUMPS
# The bump array against the plan, and every sign-off feed point on an M9
# strap of its own net under its pad, on the final layout, else the latest
# DEF, or on BUMP_DEF.
.PHONY: check-bumps
BUMP_DEF ?= $(wildcard $(FINAL).def)

check-bumps:
	python3 scripts/check_bumps.py $(if $(BUMP_DEF),--def $(BUMP_DEF)) --sources $(POWER_SOURCES)

# POWER FOR THE INTEGRATOR
# Leakage at each corner of the final layout, and the current of each bump
# from the drop analysis of the last whole sign-off run. Both are estimates
# where the SRAM models set them.
.PHONY: power-report
power-report:
	@mkdir -p $(PNR)/reports
	for corner in SS TT FF; do \
	  LEAKAGE_DEF=$(FINAL).def LEAKAGE_CORNER=$$corner LEAKAGE_REPORT=$(PNR)/reports/leakage_$$corner.txt \
	    openroad -no_init -no_splash -exit scripts/leakage_report.tcl > $(PNR)/leakage_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR)/leakage_$$corner.log; exit 1; }; \
	  cat $(PNR)/reports/leakage_$$corner.txt; \
	done
	python3 scripts/bump_currents.py --def $(FINAL).def --ir $(SIGNOFF_DIR)/ir --sources $(POWER_SOURCES) \
	  --report $(SIGNOFF_DIR)/report.json --out $(PNR)/reports/bump_currents.csv

# VIEWS
# The hand-off views of the final layout (the ECO stage's), and the check that they agree
# with one another, with the DEF and with the sign-off run that timed that
# layout. Parasitics and clock arrivals come from that run, so a sign-off
# run that includes timing must have been made on the same layout first
# (make signoff, or signoff run ... --only timing with VIEWS_SIGNOFF set to
# its out folder). Work files stay in build/views/work.
VIEWS_SIGNOFF ?= $(SIGNOFF_DIR)
PIN_PLAN := $(VIEWS)/work/pin_plan.csv
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
LAYOUT_VIEW_FILES := $(addprefix $(VIEWS)/orne_vmu,.gds .v .lef _pins.csv _bumps.csv _grid.csv)
TIMING_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/orne_vmu_$(corner).spef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/orne_vmu_$(mode)_$(corner).sdc $(VIEWS)/orne_vmu_$(mode)_$(corner).lib))
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL).def --signoff $(VIEWS_SIGNOFF) \
  --pin-plan $(PIN_PLAN) --sources $(POWER_SOURCES) $(addprefix --lef ,$(TECH_LEF) $(SRAM_LEFS))

.PHONY: views check-views check-layout-views layout-views check-layout-views-as-built
views: $(LAYOUT_VIEW_FILES) $(TIMING_VIEW_FILES) $(PIN_PLAN)
	$(CHECK_VIEWS)

# The check alone, on the views as they are
check-views:
	$(CHECK_VIEWS)

# The layout's views and their check, which need no sign-off run. Views
# that are missing or out of date are made first, from the final layout as
# it is, so sign-off's planted fault can run this in its copy of the build
# before make views has run on that layout.
check-layout-views: layout-views
	$(CHECK_VIEWS) --layout-only

layout-views: $(LAYOUT_VIEW_FILES) $(PIN_PLAN)

# The layout views' check on the views as they stand, which makes nothing.
# Sign-off's copy of the build leaves out sign-off's own runs, among them
# the extraction that the ECO stage's key lists, so make must not reach the
# stage keys there. The views are made before sign-off instead.
check-layout-views-as-built:
	$(CHECK_VIEWS) --layout-only

$(VIEWS)/work/abstract.key: $(FINAL_KEY) flow/settings.tcl flow/abstract.tcl FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(VIEWS)/work/timing_model.key: $(FINAL_KEY) flow/settings.tcl flow/timing_model.tcl FORCE
	$(call write_key,$(PNR_VERSION)$(FLOW_OPTION_VALUES:%= %))

$(VIEWS)/orne_vmu.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/orne_vmu.v: $(FINAL_KEY) | $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

# The supply pins are the M9 straps, where the bumps land, and M9 holds
# nothing else. M7 stays open along every third track for the node top,
# and each signal pin gets a notch of two pitches for access.
$(VIEWS)/orne_vmu.lef: $(VIEWS)/work/orne_vmu.abstract.lef flow/lef_obstructions.py
	python3 flow/lef_obstructions.py $< $(VIEWS)/work/orne_vmu.shapes.lef $(TECH_LEF) $(FINAL).def $@ \
	  --reserved M7 --supply-layer M9 --notch-pitches 2

$(VIEWS)/orne_vmu_pins.csv: $(FINAL_KEY) scripts/pin_order.py | $(FINAL).odb
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(FINAL).def $@

# The pin plan worked out on the final layout, which the pin order view
# must equal
$(PIN_PLAN): $(FINAL_KEY) flow/pin_plan.tcl $(filter-out flow/pin_plan.tcl,$(PIN_PLAN_SCRIPT)) scripts/pin_plan_table.tcl | $(FINAL).odb
	@mkdir -p $(@D)
	$(call logged,PLAN_DEF=$(FINAL).def PLAN_TABLE=$@ openroad -no_init -no_splash -exit scripts/pin_plan_table.tcl,$(VIEWS)/work/pin_plan.log)

$(VIEWS)/orne_vmu_bumps.csv $(VIEWS)/orne_vmu_grid.csv &: $(FINAL_KEY) scripts/supply_views.py flow/settings.tcl | $(FINAL).odb
	@mkdir -p $(@D)
	python3 scripts/supply_views.py $(FINAL).def $(VIEWS)/orne_vmu_bumps.csv $(VIEWS)/orne_vmu_grid.csv \
	  $(addprefix --lef ,$(TECH_LEF) $(SRAM_LEFS))

# Sign-off's own extraction of each corner, which it timed. It is copied
# after the corner's constraints, whose generator refuses a sign-off run
# of another layout.
$(VIEWS)/orne_vmu_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS)/orne_vmu_func_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints with the mean clock arrival of each corner as
# sign-off measured it, in place of the sign-off command's helper. The
# generator stops unless that sign-off run read this layout's DEF.
$(VIEWS)/orne_vmu_func_%.sdc: $(FUNC_SDC) scripts/handoff_sdc.py $(VIEWS_SIGNOFF)/report.json $(FINAL_KEY)
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $(FUNC_SDC) func $* $(VIEWS_SIGNOFF)/report.json $@ --def $(FINAL).def

$(VIEWS)/orne_vmu_shift_%.sdc: $(SHIFT_SDC) scripts/handoff_sdc.py $(VIEWS_SIGNOFF)/report.json $(FINAL_KEY)
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $(SHIFT_SDC) shift $* $(VIEWS_SIGNOFF)/report.json $@ --def $(FINAL).def

SIGNOFF_MISSING = echo "views: $@ is missing; the views need a sign-off run with timing on this layout (make signoff)"; exit 1

# Make must never take sign-off's files, or the model constraints, for
# intermediate files of its own and delete them.
.PRECIOUS: $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS)/work/orne_vmu_%_model.sdc

$(VIEWS_SIGNOFF)/report.json:
	@$(SIGNOFF_MISSING)

$(VIEWS_SIGNOFF)/parasitics/%.spef:
	@$(SIGNOFF_MISSING)

# The timing models read the hand-off constraints without
# set_driving_cell, which would count the clock port's driver into every arc.
$(VIEWS)/work/orne_vmu_%_model.sdc: $(VIEWS)/orne_vmu_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# TRIAL TOP
# The LEF placed as a macro in a small top, every signal pin routed to the
# top's edge and bus nets routed across the block on the free M7 tracks.
# TRIAL_TOP_LEF takes another LEF, such as one with a planted fault.
TRIAL_TOP_LEF ?= $(VIEWS)/orne_vmu.lef
TRIAL_TOP_DIR ?= build/trial_top

.PHONY: trial-top
trial-top: $(TRIAL_TOP_LEF)
	@mkdir -p $(TRIAL_TOP_DIR)
	@TRIAL_LEF=$(TRIAL_TOP_LEF) TRIAL_DIR=$(TRIAL_TOP_DIR) $(TRIAL_TOP_RUN) scripts/trial_top.tcl \
	  > $(TRIAL_TOP_DIR)/trial_top.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |^trial top|passed, .* failed$$|No access point' $(TRIAL_TOP_DIR)/trial_top.log; \
	  if [ $$status -ne 0 ]; then echo "trial top: failed, see $(TRIAL_TOP_DIR)/trial_top.log"; exit 1; fi

-include tools/r11.mk
# Release 2.0 comes before the implementation rules, which choose some of
# their rules by its slot setting as they are read.
-include tools/r20.mk
-include tools/r21.mk
-include tools/implementation.mk
-include tools/speed_grade.mk
-include tools/r13.mk
-include tools/r131.mk
-include tools/r131_route.mk

# MASK LIST OF RELEASE 1.3.1
# The GDS layers that differ from release 1.3, by XOR of the flat top, with
# their areas. Only M1 to M5 and V0 to V4 may differ, since release 1.3.1
# is a change of those masks alone. It reads both GDS files as they stand.
R131_MASK_LIST := build/r131/pnr/reports/mask_list.txt
MASK_LIST_OLD ?= build/r13/pnr/7_eco.gds
MASK_LIST_NEW ?= build/r131/pnr/9_r131.gds

.PHONY: mask-list-r131
mask-list-r131:
	@mkdir -p $(dir $(R131_MASK_LIST))
	klayout -b -r scripts/mask_list.py -rd old=$(MASK_LIST_OLD) -rd new=$(MASK_LIST_NEW) -rd top=orne_vmu \
	  -rd layer_names=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd allowed="M1 M2 M3 M4 M5 V0 V1 V2 V3 V4" \
	  -rd out=$(R131_MASK_LIST)

# BUFFER READ OF RELEASE 2.0
# The worst path from each buffer SRAM's rclk through rdata_out at SS, on
# the final netlist with sign-off's parasitics and the 2.0 functional
# constraints. It fails where a path or its parasitics are missing, or
# where the SRAM arc does not carry the constraints' 10% derate over its
# Liberty delay. It reads the netlist and the parasitics as they stand.
R20_BUFFER_READ := build/r20/pnr/reports/buffer_read_SS.txt
BUFFER_READ_SDC ?= constraints/orne_vmu_r20_func.sdc
BUFFER_READ_SPEF ?= build/signoff/orne_vmu_r20/parasitics/SS.spef

.PHONY: buffer-read-r20
buffer-read-r20:
	@mkdir -p $(dir $(R20_BUFFER_READ))
	@$(IMPL_FLOW_OPTIONS_r20) FLOW_RESULTS=build/r20/pnr READ_NETLIST=build/r20/pnr/7_eco.v READ_SPEF=$(BUFFER_READ_SPEF) \
	  FUNC_SDC=$(BUFFER_READ_SDC) READ_REPORT=$(R20_BUFFER_READ) \
	  openroad -threads 2 -no_init -no_splash -exit scripts/buffer_read.tcl > build/r20/pnr/buffer_read.log 2>&1; \
	  status=$$?; grep -E '^BUFFER READ|^derate:|^Error' build/r20/pnr/buffer_read.log || tail -n 20 build/r20/pnr/buffer_read.log; \
	  if [ $$status -ne 0 ]; then echo "buffer-read-r20: failed, see build/r20/pnr/buffer_read.log"; exit 1; fi

-include tools/r131_checks.mk

# SCAN STEPS OF RELEASE 2.0
# Chain steps from one clock gate's branch to another's and the cells on
# them, on the final netlist. A step across branches has no logic to hide
# their skew, so it carries most of the scan hold buffers.
.PHONY: scan-steps-r20
scan-steps-r20:
	python3 scripts/scan_steps.py build/r20/pnr/7_eco.v build/r20/pnr/scan_order.txt --def build/r20/pnr/7_eco.def
