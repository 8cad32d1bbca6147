# OWN CHECKS OF RELEASE 1.3.1
# The metal-only change's layout in build/r131/pnr as it stands, with its
# spare assignment, held to release 1.3's final layout as its base. They
# build nothing, so that a planted fault can run them in a copy of the
# build.
R131_PNR := build/r131/pnr
R131_FINAL ?= $(R131_PNR)/9_r131
R131_ASSIGNMENT := $(R131_PNR)/spare_assignment.csv
R131_BASE := build/r13/pnr/7_eco

.PHONY: check-spares-r131 scan-counters-r131 paths-r131

# SPARES
# Used spares on their assigned nets, free ones tied and open, free spares
# by type for each region, and the sizing case on release 1.3's layout. The
# islands' plan is release 1.3's, since no cell moves.
R131_SPARE_ACCESS = $(R131_PNR)/reports/spare_pin_access.txt

check-spares-r131:
	@mkdir -p $(R131_PNR)/reports
	@rm -f $(R131_SPARE_ACCESS)
	$(call logged,FLOW_RESULTS=$(R131_PNR) SPARE_DEF=$(R131_FINAL).def SPARE_ACCESS=$(R131_SPARE_ACCESS) \
	  $(LAYPNR_VIEWS) scripts/spare_pin_access.tcl,$(R131_PNR)/spare_pin_access.log)
	python3 scripts/check_spare_reach.py --def $(R131_FINAL).def --access $(R131_SPARE_ACCESS) \
	  --islands $(dir $(R131_BASE))spare_islands.txt --assignment $(R131_ASSIGNMENT) --base $(R131_BASE).def \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --liberty ,$(SPARE_LIBERTY))

# COUNTER SCAN TEST
# The simulator on the final netlist with release 1.3's chains: each stall
# counter at all ones and at all ones less one with its stall flop set, one
# clk edge, all ones back. Every other scan flop is loaded with 0, the used
# spare flops too, unless R131_SCAN_SET="NAME=VALUE ..." gives another
# value. R131_SCAN_EXPECT=wrap expects the counters of earlier releases,
# for trying the test on release 1.3's netlist.
R131_SCAN_EXPECT ?= saturate
R131_SCAN_SET ?=

scan-counters-r131:
	SCAN_SIM="poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top scan_counters_tb" \
	  SCAN_ORDER=$(R131_PNR)/scan_order.txt SCAN_DIR=build/r131/scan SCAN_COUNTERS_EXPECT=$(R131_SCAN_EXPECT) \
	  SCAN_COUNTERS_SET='$(R131_SCAN_SET)' SCAN_COUNTERS_ASSIGNMENT=$(R131_ASSIGNMENT) scripts/scan_counters.sh $(R131_FINAL).v

# PATHS THROUGH THE CHANGE
# The worst setup and hold path through each used spare's output at SS and
# FF, one corner a session, on sign-off's extraction of the corner where a
# sign-off run of the 1.3.1 layout left one, else on the flow's SPEF.
R131_PATH_CORNERS ?= SS FF
R131_PARASITICS ?= build/r131/signoff/parasitics build/signoff/orne_vmu_r131/parasitics

paths-r131:
	@mkdir -p $(R131_PNR)/reports
	@status=0; \
	for corner in $(R131_PATH_CORNERS); do \
	  spef=$(R131_FINAL).spef; \
	  for folder in $(R131_PARASITICS); do \
	    if [ -f $$folder/$$corner.spef ]; then spef=$$folder/$$corner.spef; break; fi; \
	  done; \
	  echo "paths at $$corner with $$spef"; \
	  FLOW_RESULTS=$(R131_PNR) PATHS_DEF=$(R131_FINAL).def PATHS_SPEF=$$spef PATHS_CORNER=$$corner \
	    PATHS_ASSIGNMENT=$(R131_ASSIGNMENT) PATHS_REPORT=$(R131_PNR)/reports/spare_paths_$$corner.txt \
	    openroad -no_init -no_splash -exit scripts/spare_paths.tcl > $(R131_PNR)/spare_paths_$$corner.log 2>&1; \
	  run=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) |passed, .* failed$$' $(R131_PNR)/spare_paths_$$corner.log \
	    || tail -n 20 $(R131_PNR)/spare_paths_$$corner.log; \
	  [ $$run -eq 0 ] || status=1; \
	done; \
	exit $$status
