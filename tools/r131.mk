# RELEASE 1.3.1
# Saturating stall counters and METAL = 1 as a metal-only change on the
# routed release 1.3 layout. The 1.3.1 sources are synthesized by the 1.0
# rule into build/r131/syn for equivalence only; the layout is release
# 1.3's, rebuilt by its own rules, with spare cells connected by an explicit
# netlist edit and only the changed nets routed again.
R131 := build/r131
R131_SYN := $(R131)/syn
R131_PNR := $(R131)/pnr
R131_DESIGN := design_r131.json
R13_PNR := build/r13/pnr

# The edit starts from the routed 1.3 layout; CI runs it on the placed one
# (R131_EDIT_BASE=build/r13/pnr/3_place R131_EDIT_KEY=build/r13/pnr/place.key
# with an R131_PNR of its own) to prove the method before any layout.
R131_EDIT_BASE ?= $(R13_PNR)/7_eco
R131_EDIT_KEY ?= $(R13_PNR)/eco.key
R131_LEFS := $(GDS_LEFS)

.PHONY: synth-r131 r13-base plan-r131 edit-r131 equiv-edit-r131 equiv-edit-placed-r131 check-edit-equiv-r131 impl-equiv-edit \
  impl-check-spares-assigned impl-scan-counters impl-paths impl-mask-list

synth-r131:
	$(MAKE) --no-print-directory synth SYN=$(R131_SYN) DESIGN_JSON=$(R131_DESIGN)

# The release 1.3 layout, by the rules that built it
r13-base:
	$(MAKE) --no-print-directory IMPL=r13 impl-base

# EDIT PLAN
# The counters' enable structure is read from release 1.3's final netlist
# (true-polarity nets of the incrementer, the stall inputs and the cuts),
# and the spares are chosen for all four counters together from its layout.
plan-r131: r13-base
	$(MAKE) --no-print-directory $(R131_PNR)/edit_connections.csv

$(R131_PNR)/plan.key: scripts/plan_counter_edit.py scripts/assign_spares.py $(R131_EDIT_KEY) FORCE
	$(call write_key,)

$(R131_PNR)/edit_connections.csv: $(R131_PNR)/plan.key
	@mkdir -p $(R131_PNR)/reports
	python3 scripts/plan_counter_edit.py $(R131_EDIT_BASE).v $(GATE_LIBS) --def $(R131_EDIT_BASE).def \
	  --out $(R131_PNR)/counter_edit.json > $(R131_PNR)/reports/counter_edit.txt 2>&1 \
	  || { cat $(R131_PNR)/reports/counter_edit.txt; exit 1; }
	cat $(R131_PNR)/reports/counter_edit.txt
	openroad -python -no_splash -exit scripts/assign_spares.py $(R131_PNR)/counter_edit.json $(R131_EDIT_BASE).def $(R131_LEFS) \
	  --assignment $(R131_PNR)/spare_assignment.csv --connections $@.new --report $(R131_PNR)/reports/spare_assignment.txt \
	  > $(R131_PNR)/assign.log 2>&1 || { tail -n 20 $(R131_PNR)/assign.log; exit 1; }
	mv $@.new $@
	cat $(R131_PNR)/reports/spare_assignment.txt

# NETLIST EDIT
# The connections applied to the routed and filled 1.3 database, with the
# wires of every changed net removed.
edit-r131: r13-base
	$(MAKE) --no-print-directory $(R131_PNR)/8_edit.odb

$(R131_PNR)/edit.key: $(R131_PNR)/edit_connections.csv flow/settings.tcl flow/metal_edit.tcl $(PNR_HOOK_FILES) FORCE
	$(call write_key,$(PNR_VERSION))

$(R131_PNR)/8_edit.odb: $(R131_PNR)/edit.key | $(R131_EDIT_BASE).odb
	$(call logged,FLOW_RESULTS=$(R131_PNR) EDIT_START=$(R131_EDIT_BASE).odb $(STAGE_TIME) $(LAYPNR) flow/metal_edit.tcl,$(R131_PNR)/edit.log)
	cat $(R131_PNR)/reports/edit.txt

# EQUIVALENCE OF THE EDIT
# The edited netlist, scan chains and spares in, against the resynthesised
# 1.3.1 netlist, with the scan enables held
# at 0 and the scan outputs taken off. Each power-up of the edited netlist
# must act as one of the resynthesised one, so that the unused spare flops
# need no partner. Only exit 0 passes.
R131_EQUIV_DIR = $(shell mkdir -p build && realpath build)/r131/equiv_$(notdir $(R131_PNR))

equiv-edit-r131: edit-r131 synth-r131
	$(MAKE) --no-print-directory check-edit-equiv-r131

# The same on release 1.3's placed layout, which CI builds
R131_PLACED = R131_EDIT_BASE=$(R13_PNR)/3_place R131_EDIT_KEY=$(R13_PNR)/place.key R131_PNR=$(R131)/placed

equiv-edit-placed-r131: synth-r131
	$(MAKE) --no-print-directory $(R131_PLACED) $(R131)/placed/8_edit.odb
	$(MAKE) --no-print-directory $(R131_PLACED) check-edit-equiv-r131

# The proof alone, on the files as they stand
check-edit-equiv-r131:
	@for file in $(R131_SYN)/orne_vmu.synth.v $(R131_SYN)/orne_vmu.ref.v.boxes $(R131_PNR)/8_edit.v; do \
	  test -s $$file || { echo "equivalence of the edit: no $$file"; exit 1; }; done
	rm -rf $(R131_EQUIV_DIR) && mkdir -p $(R131_EQUIV_DIR)/in
	cp $(R131_SYN)/orne_vmu.synth.v $(R131_SYN)/orne_vmu.ref.v.boxes $(R131_EQUIV_DIR)/in/
	sed -e 's/\<scan_out\>, *//; s/, *\<scan_out\>)/)/' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(R131_PNR)/8_edit.v > $(R131_EQUIV_DIR)/in/orne_vmu.edit.v
	sed -e 's/\<scan_out\>, *//; s/, *\<scan_out\>)/)/' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(R131_SYN)/orne_vmu.synth.v > $(R131_EQUIV_DIR)/in/orne_vmu.synth.v
	{ echo "input_paths:"; \
	  echo "  - ['in/orne_vmu.synth.v', 'in/orne_vmu.ref.v.boxes']"; \
	  echo "  - ['in/orne_vmu.edit.v', 'in/orne_vmu.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'orne_vmu'"; \
	  echo "verilog_design2_top: 'orne_vmu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GATE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(PNR_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(R131_EQUIV_DIR)/job.yaml
	cd $(R131_EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of the edit: exit $$status, not proven"; exit 1; fi

$(R131_PNR)/8_edit.def $(R131_PNR)/8_edit.v $(R131_PNR)/changed_nets.txt: $(R131_PNR)/8_edit.odb ;

# The chains are release 1.3's
$(R131_PNR)/scan_order.txt: $(R13_PNR)/scan_order.txt
	cp $< $@

# EXTRACTION
# The flow's own extraction of the routed change, as release 1.3 has one
$(R131_PNR)/9_r131.spef: $(R131_PNR)/metal_route.key flow/metal_extract.tcl | $(R131_PNR)/9_r131.odb
	$(call logged,FLOW_RESULTS=$(R131_PNR) $(STAGE_TIME) $(LAYPNR) flow/metal_extract.tcl,$(R131_PNR)/metal_extract.log)

# SIGN-OFF AND OWN CHECKS
# The release 1.0 layout and the release 1.3 base are built side by side,
# then the change, the sign-off command on it and the project's checks by
# the rules of tools/implementation.mk with IMPL=r131.
IMPL_DESIGN_r131 := $(R131_DESIGN)
IMPL_FUNC_SDC_r131 := constraints/orne_vmu_func.sdc
IMPL_SHIFT_SDC_r131 := constraints/orne_vmu_shift.sdc
IMPL_FLOW_OPTIONS_r131 = $(IMPL_FLOW_OPTIONS_r13)
IMPL_LAYOUT_r131 := 9_r131
IMPL_LAYOUT_KEY_r131 := metal_route.key
IMPL_NO_HOLD_REPORTS_r131 := 1
IMPL_XCHECK_r131 = xcheck-netlist-r131 R131_XCHECK_NETLIST=$(IMPL_FINAL).v R131_XCHECK_ORDER=$(IMPL_PNR)/scan_order.txt
IMPL_CHECKS_r131 := check-revision equiv-edit counters-sim check-spares-assigned scan-counters paths mask-list

.PHONY: layout-r131 signoff-r131

layout-r131: edit-r131
	$(MAKE) --no-print-directory $(R131_PNR)/9_r131.gds $(R131_PNR)/9_r131.spef $(R131_PNR)/scan_order.txt

signoff-r131: signoff/orne_vmu.power.toml
	$(MAKE) --no-print-directory -j 2 $(FINAL).gds r13-base
	$(MAKE) --no-print-directory synth-r131 layout-r131
	$(MAKE) --no-print-directory IMPL=r131 impl-signoff

# OWN CHECKS OF RELEASE 1.3.1
impl-equiv-edit:
	$(MAKE) --no-print-directory check-edit-equiv-r131

impl-check-spares-assigned:
	$(MAKE) --no-print-directory check-spares-r131

impl-scan-counters:
	$(MAKE) --no-print-directory scan-counters-r131

impl-paths:
	$(MAKE) --no-print-directory paths-r131

impl-mask-list:
	$(MAKE) --no-print-directory mask-list-r131

# Any target TARGET-r131 not named above runs impl-TARGET with IMPL=r131
%-r131:
	@$(MAKE) --no-print-directory IMPL=r131 impl-$*

# PICTURE
doc/orne_vmu_r131_layout.png: $(R131_PNR)/metal_route.key scripts/picture.tcl | $(R131_PNR)/9_r131.odb
	PICTURE_DEF=$(R131_PNR)/9_r131.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(R131_PNR)/picture_final.log 2>&1
