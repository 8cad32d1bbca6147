# TEAM TOOLS
# gatesyn synthesizes, laypnr places and routes (OpenROAD's commands,
# PNR_THREADS threads pinned), eqcheck proves equivalence on as many.
GATESYN := gatesyn
PNR_THREADS ?= 8
LAYPNR := laypnr -threads $(PNR_THREADS) -exit
EQCHECK := eqcheck
SYNTH_VERSION := $(shell gatesyn --version)

# Settings that only the place-and-route tool knows, one file a stage
PNR_HOOKS := tools/pnr_hooks
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)
export PNR_HOOKS
PNR_VERSION := $(shell laypnr -version)
EQUIV_VERSION := $(shell eqcheck --version)

# Wall time and peak memory of each stage, beside its output
STAGE_TIME = /usr/bin/time -f '%e s wall, %M KB peak' -o $(basename $@).time

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 $(BUFFER_SRAM)
MACRO_MODELS := $(addprefix models/,$(addsuffix .v,$(MACROS)))
MACRO_LIBS := $(addprefix $(ASAP7_LIB)/,$(addsuffix .lib,$(MACROS)))
GATE_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

comma := ,
space := $(subst x,,x x)

# Run a stage's command into its log; on failure show the end of the log.
define logged
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# SYNTHESIS
# The netlist, the stages and the reference that equivalence reads (the
# SRAMs as black boxes with the ports of their models), and
# the list of synchronizer instances, found in the hierarchy as elaborated
# with its modules kept, whose flops the scan swap leaves out.
$(SYN)/orne_vmu.synth.v: $(SYN)/synth.key
	rm -rf $(SYN)/stages
	$(call logged,$(STAGE_TIME) $(GATESYN) tools/synth.tcl $(SYN) $(FUNC_SDC) $(RTL_FILES),$(SYN)/synth.log)
	$(call logged,$(GATESYN) elab --top orne_vmu --keep-hier $(addprefix --lib ,$(GATE_LIBS) $(MACRO_LIBS)) \
	  -o $(SYN)/orne_vmu.elab.v $(RTL_FILES),$(SYN)/elab.log)
	tclsh tools/synchronizers.tcl $(SYN)/orne_vmu.elab.v orne_vmu vmu_sync vmu_reset_sync > $(SYN)/synchronizers.txt
	$(call logged,$(GATESYN) ref --top orne_vmu $(addprefix --lib ,$(GATE_LIBS)) --remove-port scan_out \
	  $(addprefix --blackbox ,$(MACROS)) --findings $(SYN)/orne_vmu.ref.findings \
	  -o $(SYN)/orne_vmu.ref.v $(RTL_FILES) $(MACRO_MODELS),$(SYN)/ref.log)

# LAYOUT
$(PNR)/1_floorplan.odb: $(PNR)/floorplan.key | $(SYN)/orne_vmu.synth.v
	$(call logged,$(STAGE_TIME) $(LAYPNR) $(FLOORPLAN_SCRIPT),$(PNR)/floorplan.log)

$(PNR)/2_pdn.odb: $(PNR)/pdn.key | $(PNR)/1_floorplan.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/pdn.tcl,$(PNR)/pdn.log)

$(PNR)/3_place.odb: $(PNR)/place.key | $(PNR)/2_pdn.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/place.tcl,$(PNR)/place.log)
	$(join_summary)

$(PNR)/4_cts.odb: $(PNR)/cts.key | $(PNR)/3_place.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/cts.tcl,$(PNR)/cts.log)
	$(join_summary)

$(PNR)/5_route.odb: $(PNR)/route.key | $(PNR)/4_cts.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/route.tcl,$(PNR)/route.log)
	$(join_summary)

$(PNR)/6_final.odb: $(PNR)/final.key | $(PNR)/5_route.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/finish.tcl,$(PNR)/finish.log)
	$(join_summary)

$(PNR)/7_eco.odb: $(PNR)/eco.key | $(PNR)/6_final.odb
	$(call logged,$(STAGE_TIME) $(LAYPNR) flow/eco.tcl,$(PNR)/eco.log)

# PLANTED FAULT
# The reset input's path lengthened on FINAL's routed layout, which the
# script writes over; sign-off runs it only on the copy of a fault.
.PHONY: reset-path-fault
reset-path-fault:
	$(call logged,FINAL=$(FINAL) $(LAYPNR) tests/faults/reset_path_delayed.tcl,$(PNR)/reset_fault.log)
	@tail -n 1 $(PNR)/reset_fault.log
	$(join_summary)

# Static drop of the placed grid at the expected peak power, and the bump
# feed points that sign-off reads, both from the grid as built
ir: $(PNR)/reports/ir_estimate.txt

$(PNR)/reports/ir_estimate.txt: $(PNR)/place.key scripts/ir_estimate.tcl | $(PNR)/3_place.odb
	$(call logged,$(LAYPNR) scripts/ir_estimate.tcl,$(PNR)/ir_estimate.log)

$(POWER_SOURCES): $(PNR)/pdn.key scripts/power_sources.tcl | $(PNR)/2_pdn.odb
	$(call logged,$(LAYPNR) scripts/power_sources.tcl,$(PNR)/power_sources.log)

# EQUIVALENCE
# The placed netlist, scan flops and chains in, against the RTL, with both
# scan enables held at 0 and the scan outputs taken off both sides (the
# reference is written without them). The checker refuses a path through
# a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. Only exit 0 passes. The checker's search
# is not repeatable here: the same job has ended in EQUIVALENT and in
# INCONCLUSIVE (exit 2, no proof). An exit 2 is run again, at most three
# times in all, and every attempt's log is kept (run_N.log); exit 1 (a
# difference) or any other fails at once, and three exits 2 fail.
EQUIV_DIR = $(shell mkdir -p build && realpath build)/equiv

equiv: $(PNR)/3_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYN)/orne_vmu.ref.v $(SYN)/orne_vmu.ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYN)/stages $(EQUIV_DIR)/in/stages
	sed -e 's/\<scan_out\>, *//; s/, *\<scan_out\>)/)/' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(PNR)/3_place.v > $(EQUIV_DIR)/in/orne_vmu.place.v
	{ echo "input_paths:"; \
	  echo "  - ['in/orne_vmu.ref.v', 'in/orne_vmu.ref.v.boxes']"; \
	  echo "  - ['in/orne_vmu.place.v', 'in/orne_vmu.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'orne_vmu'"; \
	  echo "verilog_design2_top: 'orne_vmu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GATE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PNR_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && for attempt in 1 2 3; do \
	  rm -f report.json equiv.log; $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  cp run.log run_$$attempt.log; echo "equivalence attempt $$attempt: exit $$status"; \
	  [ $$status -eq 2 ] || break; done; tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proven"; exit 1; fi

# VIEWS
# The raw abstract of the final layout, and one timing model a mode and
# corner, each in a session of its own. The sessions take seconds, so they
# run on four threads.
LAYPNR_VIEWS := laypnr -threads 4 -exit

$(VIEWS)/work/orne_vmu.abstract.lef: $(VIEWS)/work/abstract.key | $(FINAL).odb
	$(call logged,VIEW_LAYOUT=$(FINAL) $(LAYPNR_VIEWS) flow/abstract.tcl,$(VIEWS)/work/abstract.log)

$(VIEWS)/orne_vmu_func_%.lib: $(VIEWS)/work/timing_model.key $(VIEWS)/work/orne_vmu_func_%_model.sdc $(VIEWS)/orne_vmu_%.spef | $(FINAL).odb
	$(call logged,VIEW_MODE=func VIEW_CORNER=$* VIEW_LAYOUT=$(FINAL) $(LAYPNR_VIEWS) flow/timing_model.tcl,$(VIEWS)/work/timing_model_func_$*.log)

$(VIEWS)/orne_vmu_shift_%.lib: $(VIEWS)/work/timing_model.key $(VIEWS)/work/orne_vmu_shift_%_model.sdc $(VIEWS)/orne_vmu_%.spef | $(FINAL).odb
	$(call logged,VIEW_MODE=shift VIEW_CORNER=$* VIEW_LAYOUT=$(FINAL) $(LAYPNR_VIEWS) flow/timing_model.tcl,$(VIEWS)/work/timing_model_shift_$*.log)

# TRIAL TOP
# The session reads LEF views alone and routes in seconds, on four threads.
TRIAL_TOP_RUN := laypnr -threads 4 -exit
