# RELEASE 1.1
# The OVERRUN change as a patch on the routed release 1.0 layout. The 1.1
# RTL is synthesized by the 1.0 rule into its own folder; the comparison,
# the patch, the extraction and the repair each keep a key, as the 1.0
# stages do, and the chain starts from the 1.0 rule for 7_eco.odb.
R11 := build/r11
R11_SYN := $(R11)/syn
R11_PNR := $(R11)/pnr
R11_DESIGN := eco/design_r11.json
R11_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R11_DESIGN)"))["files"]))')
R11_NETLIST := $(R11_SYN)/orne_vmu.synth.v

# Hooks for the sign-off of 1.1
R11_SIGNOFF_CONFIG := signoff/orne_vmu_r11.toml
R11_SIGNOFF_DIR := build/signoff/orne_vmu_r11
R11_SIGNOFF_JOBS = $(SIGNOFF_JOBS)
FINAL_R11 := $(R11_PNR)/9_r11
FINAL_R11_KEY := $(R11_PNR)/repair.key
R11_SCAN_ORDER := $(R11_PNR)/scan_order.txt
R11_SCAN_DIR := $(R11)/scan
R11_PATCH_INPUT := $(R11)/signoff/patch_input
R11_PATCH_SPEFS := $(R11_PATCH_INPUT)/parasitics/SS.spef $(R11_PATCH_INPUT)/parasitics/FF.spef

.PHONY: synth-r11 compare-r11 patch-r11 eco-r11 scan-sim-r11

ifeq ($(SYN),$(R11_SYN))
# The recursive call below: the 1.1 key also holds the 1.1 description.
$(SYN)/synth.key: $(R11_DESIGN)
else

# SYNTHESIS
# The 1.0 rule with the 1.1 files, so that the settings, the constraints,
# the reference and the synchronizer list are made exactly as for 1.0. Its
# key decides, as in 1.0, whether synthesis runs again.
synth-r11: $(R11_SYN)/synth.key

$(R11_SYN)/synth.key: FORCE
	$(MAKE) --no-print-directory synth SYN=$(R11_SYN) RTL_FILES="$(R11_RTL_FILES)"

# CHANGED REGISTERS
# Each end point's fan-in cone is compared in structure between the 1.0 and
# 1.1 netlists, and eqcheck then compares the two netlists register by
# register by name. The register that only 1.1 has is cut out of both
# copies, its output made an input, so that every point that reads it is
# compared too. The points that differ are the registers to patch. The job
# runs in the real build folder with its inputs one level down, as the
# checker requires; exit 1 (points differ) is the expected outcome.
R11_EQUIV_DIR = $(shell mkdir -p build && realpath build)/r11/equiv_registers
R11_LEFS := $(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS))
DERIVE_PATCH = python3 eco/derive_patch.py $(1) --old $(SYN)/orne_vmu.synth.v --new $(R11_NETLIST) $(addprefix --lef ,$(R11_LEFS))

compare-r11: $(R11_PNR)/changed_registers.txt

$(R11_PNR)/compare.key: $(SYN)/synth.key $(R11_SYN)/synth.key eco/derive_patch.py tools/equiv_points.py FORCE
	$(call write_key,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(R11_PNR)/changed_registers.txt: $(R11_PNR)/compare.key | $(SYN)/orne_vmu.synth.v
	rm -rf $(R11_EQUIV_DIR) && mkdir -p $(R11_EQUIV_DIR)/in
	$(call DERIVE_PATCH,compare) --table $(R11_PNR)/registers.txt \
	  --cut-old $(R11_EQUIV_DIR)/in/released.v --cut-new $(R11_EQUIV_DIR)/in/changed.v
	cp $(SYN)/orne_vmu.ref.v.boxes $(R11_EQUIV_DIR)/in/boxes.v
	{ echo "input_paths:"; \
	  echo "  - ['in/released.v', 'in/boxes.v']"; \
	  echo "  - ['in/changed.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: 'orne_vmu'"; \
	  echo "verilog_design2_top: 'orne_vmu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GATE_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "max_reported_differences: 1000"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(R11_EQUIV_DIR)/job.yaml
	cd $(R11_EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 8 $(R11_EQUIV_DIR)/run.log; \
	  if [ $$status -gt 1 ]; then echo "equivalence of the 1.0 and 1.1 netlists: exit $$status, no answer"; exit 1; fi
	python3 tools/equiv_points.py $(R11_EQUIV_DIR)/report.json $@

# PATCH
# The patch file is derived from the two netlists and the changed points;
# eco/patch.tcl applies it to the routed and filled 1.0 layout.
patch-r11: $(R11_PNR)/8_patch.odb

$(R11_PNR)/cone_patch.txt: $(R11_PNR)/changed_registers.txt
	$(call DERIVE_PATCH,patch) --changed $< --patch $@

$(R11_PNR)/patch.key: $(PNR)/eco.key $(R11_PNR)/cone_patch.txt $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl \
  eco/patch.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION))

$(R11_PNR)/8_patch.odb: $(R11_PNR)/patch.key | $(PNR)/7_eco.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) eco/patch.tcl,$(R11_PNR)/patch.log)

# PATCH INPUT
# Sign-off's own extraction of the patched layout, for the repair.
$(R11_PATCH_SPEFS) &: $(R11_PNR)/patch.key | $(R11_PNR)/8_patch.odb
	signoff run $(R11_SIGNOFF_CONFIG) --only parasitics -D layout=8_patch $(R11_SIGNOFF_JOBS) --out $(R11_PATCH_INPUT) \
	  > $(R11_PNR)/patch_input.log 2>&1 || { tail -n 20 $(R11_PNR)/patch_input.log; exit 1; }
	@for spef in $(R11_PATCH_SPEFS); do test -s $$spef || { echo "sign-off wrote no $$spef"; exit 1; }; done

# REPAIR
# Setup, hold and limits only where the patched layout misses them, then
# the GDS by the 1.0 merge.
eco-r11: $(FINAL_R11).gds

$(R11_PNR)/repair.key: $(R11_PNR)/patch.key $(R11_PATCH_SPEFS) $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl \
  eco/repair.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION))

$(FINAL_R11).odb: $(R11_PNR)/repair.key | $(R11_PNR)/8_patch.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) eco/repair.tcl,$(R11_PNR)/repair.log)

$(FINAL_R11).gds: $(R11_PNR)/repair.key flow/gds_merge.py | $(FINAL_R11).odb
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FINAL_R11).def -rd out=$@ -rd top=orne_vmu \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='fake.*' > $(R11_PNR)/gds_merge.log 2>&1 || { tail -n 20 $(R11_PNR)/gds_merge.log; exit 1; }

# SCAN SHIFT OF 1.1
scan-sim-r11:
	SCAN_ORDER=$(R11_SCAN_ORDER) $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_R11).v SCAN_DIR=$(R11_SCAN_DIR)

endif

# OWN CHECKS ON THE 1.1 LAYOUT
# The 1.0 targets, run by a nested make with the 1.1 layout as the final
# one and the 1.1 netlist, synchronizer list and scan order.
R11_OWN = $(MAKE) --no-print-directory FINAL=$(FINAL_R11) FINAL_KEY=$(FINAL_R11_KEY)

.PHONY: check-floorplan-r11 check-slvt-r11 check-bumps-r11 clock-report-r11 views-r11 check-layout-views-r11 \
  trial-top-r11 power-report-r11 signoff-r11

check-floorplan-r11:
	SYNTH_NETLIST=$(R11_NETLIST) SYNCHRONIZERS=$(R11_SYN)/synchronizers.txt $(R11_OWN) check-floorplan

check-slvt-r11:
	$(R11_OWN) check-slvt

check-bumps-r11:
	$(R11_OWN) check-bumps BUMP_DEF=$(FINAL_R11).def

clock-report-r11:
	$(R11_OWN) PNR=$(R11_PNR) clock-report-final

power-report-r11:
	$(R11_OWN) PNR=$(R11_PNR) SIGNOFF_DIR=$(R11_SIGNOFF_DIR) power-report

# VIEWS OF 1.1
# The 1.0 view rules with their own folders. The abstract and timing model
# scripts write to build/views, so laypnr runs them from a folder of links
# whose build/views is the 1.1 views folder.
R11_VIEWS := $(R11)/views
R11_VIEW_ROOT := $(R11)/view_root
R11_VIEWS_MAKE = $(R11_OWN) VIEWS=$(R11_VIEWS) VIEWS_SIGNOFF=$(R11_SIGNOFF_DIR) \
  LAYPNR_VIEWS="env -C $(R11_VIEW_ROOT) laypnr -threads 4 -exit"

# The links are made again on every call, so that a copy of the project
# and its build never writes through them into the original.
define r11_view_links
	mkdir -p $(R11_VIEW_ROOT)/build $(R11_VIEWS)
	for folder in flow tools constraints; do ln -sfn $(CURDIR)/$$folder $(R11_VIEW_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(R11) $(R11_VIEW_ROOT)/build/r11
	ln -sfn $(CURDIR)/$(R11_PNR) $(R11_VIEW_ROOT)/build/pnr
	ln -sfn $(CURDIR)/$(R11_VIEWS) $(R11_VIEW_ROOT)/build/views
endef

views-r11:
	$(r11_view_links)
	$(R11_VIEWS_MAKE) views

check-layout-views-r11:
	$(r11_view_links)
	$(R11_VIEWS_MAKE) check-layout-views

# The trial top on the 1.1 LEF, made first by the 1.1 view rules
trial-top-r11:
	$(r11_view_links)
	$(R11_VIEWS_MAKE) trial-top TRIAL_TOP_DIR=$(R11)/trial_top

# SIGN-OFF OF 1.1
# The sign-off command on the 1.1 layout with its own configuration, then
# the project's checks on that layout, as make signoff does for 1.0. Every
# step runs whatever the others gave.
signoff-r11: $(FINAL_R11).gds signoff/orne_vmu.power.toml
	@mkdir -p $(R11_PNR)/reports; failed=""; \
	signoff run $(R11_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(R11_SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory check-floorplan-r11 > $(R11_PNR)/check_floorplan_final.log 2>&1 || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-slvt-r11 > $(R11_PNR)/check_slvt_final.log 2>&1 || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory scan-sim-r11 > $(R11_PNR)/scan_sim_final.log 2>&1 || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xcheck-r11 > $(R11_PNR)/xcheck.log 2>&1 || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory xcheck-netlist-r11 > $(R11_PNR)/xcheck_netlist.log 2>&1 || failed="$$failed xcheck-netlist"; \
	$(MAKE) --no-print-directory check-bumps-r11 > $(R11_PNR)/check_bumps_final.log 2>&1 || failed="$$failed bumps"; \
	$(MAKE) --no-print-directory clock-report-r11 > $(R11_PNR)/clock_report_final.log 2>&1 || failed="$$failed clock"; \
	$(MAKE) --no-print-directory views-r11 > $(R11_PNR)/views.log 2>&1 || failed="$$failed views"; \
	tail -n 4 $(R11_PNR)/check_floorplan_final.log $(R11_PNR)/check_slvt_final.log $(R11_PNR)/scan_sim_final.log \
	  $(R11_PNR)/xcheck.log $(R11_PNR)/xcheck_netlist.log $(R11_PNR)/check_bumps_final.log $(R11_PNR)/views.log; \
	cat $(R11_PNR)/reports/clock_report_final_SS.txt $(R11_PNR)/reports/clock_report_final_FF.txt; \
	if [ -n "$$failed" ]; then echo "signoff-r11: failed:$$failed"; exit 1; fi

# PICTURE OF 1.1
# The routed 1.1 block for the documents, generated here and committed
doc/orne_vmu_r11_layout.png: $(FINAL_R11_KEY) scripts/picture.tcl | $(FINAL_R11).odb
	PICTURE_DEF=$(FINAL_R11).def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(R11_PNR)/picture_final.log 2>&1

# The reset inputs' paths on release 1.1's layout and sign-off parasitics
.PHONY: reset-paths-r11
reset-paths-r11:
	$(MAKE) --no-print-directory reset-paths FINAL=$(FINAL_R11) SIGNOFF_DIR=$(R11_SIGNOFF_DIR) PNR=$(R11_PNR)
