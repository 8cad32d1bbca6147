FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYN := build/syn
PNR := build/pnr
FUNC_SDC ?= constraints/orne_vmu_func.sdc
export FUNC_SDC
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place equiv ir picture power-sources FORCE

include tools/flow.mk
-include tools/sim.mk
-include formal/model.mk

# STAGES
synth: $(SYN)/orne_vmu.synth.v
floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
place: $(PNR)/3_place.odb
power-sources: signoff/orne_vmu.power.toml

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

$(SYN)/synth.key: design.json $(RTL_FILES) $(MACRO_MODELS) $(FUNC_SDC) tools/synth.tcl tools/synchronizers.tcl FORCE
	$(call write_key,$(SYNTH_VERSION))

$(PNR)/floorplan.key: $(SYN)/synth.key $(FUNC_SDC) flow/settings.tcl flow/floorplan.tcl flow/scan_insert.tcl FORCE
	$(call write_key,$(PNR_VERSION))

$(PNR)/pdn.key: $(PNR)/floorplan.key flow/settings.tcl flow/pdn.tcl FORCE
	$(call write_key,$(PNR_VERSION))

$(PNR)/place.key: $(PNR)/pdn.key $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call write_key,$(PNR_VERSION))

FORCE:

# PICTURE
# OpenROAD reads the placed DEF, since it cannot read the router's database.
picture: build/pnr/reports/place.png

build/pnr/reports/place.png: $(PNR)/place.key scripts/picture.tcl | $(PNR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl > $(PNR)/picture.log 2>&1
