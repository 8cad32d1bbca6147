# RELEASE 1.3.1 METAL ROUTE
# The changed nets of the edit (8_edit.def, changed_nets.txt) are routed
# on M2 to M5 in a scratch session in which every other net is special
# wiring, and their wiring alone is spliced into the edit's DEF. laypnr
# runs the scratch session, the session that writes 9_r131 from the
# spliced DEF with the dont_touch flags of the edit's database, and its
# own wiring check on 9_r131; KLayout merges the GDS as for release 1.3.
R131_ROUTE := build/r131/pnr
R131_SCRATCH := $(R131_ROUTE)/scratch
R131_BASE := build/r13/pnr/7_eco
R131_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The detailed router's result can depend on its thread count, so the
# count is part of the key and fixed unless given on the command line.
R131_ROUTE_THREADS ?= 4
R131_LAYPNR = env FLOW_RESULTS=$(R131_ROUTE) laypnr -threads $(R131_ROUTE_THREADS) -exit

R131_HELD = python3 flow/held_wiring.py $(1) --changed $(R131_ROUTE)/changed_nets.txt

.PHONY: metal-route-r131

metal-route-r131: $(R131_ROUTE)/9_r131.gds

$(R131_ROUTE)/metal_route.key: $(R131_BASE).def $(R131_ROUTE)/8_edit.def $(R131_ROUTE)/8_edit.odb $(R131_ROUTE)/changed_nets.txt \
  flow/settings.tcl flow/held_wiring.py flow/metal_route.tcl flow/metal_attributes.tcl flow/metal_write.tcl \
  tools/metal_route_wiring.tcl FORCE
	$(call write_key,$(PNR_VERSION) threads=$(R131_ROUTE_THREADS))

$(R131_ROUTE)/9_r131.odb: $(R131_ROUTE)/metal_route.key
	@rm -rf $(R131_SCRATCH) && mkdir -p $(R131_SCRATCH) $(R131_ROUTE)/reports
	$(call R131_HELD,layers) --base $(R131_BASE).def --edit $(R131_ROUTE)/8_edit.def \
	  --tech-lef $(R131_TECH_LEF) --report $(R131_ROUTE)/reports/metal_route.txt > $(R131_ROUTE)/metal_route_layers.log 2>&1 \
	  || { tail -n 20 $(R131_ROUTE)/metal_route_layers.log; exit 1; }
	$(call R131_HELD,scratch) --edit $(R131_ROUTE)/8_edit.def --tech-lef $(R131_TECH_LEF) --out $(R131_SCRATCH)/held.def
	$(call logged,/usr/bin/time -f 'route_seconds %e' -o $(R131_SCRATCH)/route.time \
	  $(R131_LAYPNR) flow/metal_route.tcl,$(R131_ROUTE)/metal_route.log)
	$(call logged,$(R131_LAYPNR) flow/metal_attributes.tcl,$(R131_ROUTE)/metal_attributes.log)
	$(call R131_HELD,splice) --edit $(R131_ROUTE)/8_edit.def --routed $(R131_SCRATCH)/routed.def --out $(R131_SCRATCH)/spliced.def
	$(call logged,/usr/bin/time -f 'write_seconds %e' -o $(R131_SCRATCH)/write.time \
	  $(R131_LAYPNR) flow/metal_write.tcl,$(R131_ROUTE)/metal_write.log)
	$(call logged,$(R131_LAYPNR) tools/metal_route_wiring.tcl,$(R131_ROUTE)/metal_route_wiring.log)
	echo "threads $(R131_ROUTE_THREADS)" > $(R131_SCRATCH)/threads.txt
	$(call R131_HELD,compare) --base $(R131_BASE).def --edit $(R131_ROUTE)/8_edit.def \
	  --spliced $(R131_SCRATCH)/spliced.def --final $(R131_ROUTE)/9_r131.def --tech-lef $(R131_TECH_LEF) \
	  --report $(R131_ROUTE)/reports/metal_route.txt --figures $(R131_SCRATCH)/threads.txt \
	  $(R131_SCRATCH)/route_figures.txt $(R131_SCRATCH)/write_figures.txt $(R131_SCRATCH)/wiring_figures.txt $(R131_SCRATCH)/route.time $(R131_SCRATCH)/write.time \
	  --markers $(R131_ROUTE)/reports/metal_route_drc.rpt $(R131_ROUTE)/reports/metal_route_check_drc.rpt

$(R131_ROUTE)/9_r131.gds: $(R131_ROUTE)/metal_route.key flow/gds_merge.py | $(R131_ROUTE)/9_r131.odb
	klayout -zz -r flow/gds_merge.py -rd def_file=$(R131_ROUTE)/9_r131.def -rd out=$@ -rd top=orne_vmu \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='fake.*' > $(R131_ROUTE)/gds_merge.log 2>&1 || { tail -n 20 $(R131_ROUTE)/gds_merge.log; exit 1; }
