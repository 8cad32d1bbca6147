# RELEASE 2.0 SIMULATION
# make bench-r20, bench-verilator-r20 and xcheck-r20 run the rules of
# tools/sim.mk on the 2.0 design description, with the 128x64 buffer SRAM
# model in place of the 64x64 one, in a build folder of their own. make
# bench-digests-r20 holds the stimulus digest of each poppy run to the one
# that Verilator printed for it, in sign-off's bench check of the 2.0
# configuration, or in make bench-verilator-r20 with
# R20_DIGEST_LOGS=build/r20/tb/verilator/logs.

R20_DESIGN     := design_r20.json
R20_SIM_DIR    := build/r20/tb
R20_SIM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
R20_MODEL      := r20/tb/vmu_ref_model.sv
R20_BENCH      := $(R20_MODEL) r20/tb/vmu_stimulus.sv r20/tb/orne_vmu_tb.sv
R20_XCHECK     := $(R20_MODEL) r20/tb/orne_vmu_xcheck_tb.sv
R20_SIM         = $(MAKE) --no-print-directory DESIGN_JSON=$(R20_DESIGN) SIM_DIR=$(R20_SIM_DIR) SIM_MODELS="$(R20_SIM_MODELS)"

.PHONY: bench-r20 bench-verilator-r20 xcheck-r20 bench-digests-r20 short-loads-r131

bench-r20:
	$(R20_SIM) bench

bench-verilator-r20:
	$(R20_SIM) bench-verilator

xcheck-r20:
	$(R20_SIM) xcheck XCHECK_BENCH="$(R20_XCHECK)"

R20_DIGEST_LOGS ?= build/signoff/orne_vmu_r20/bench

bench-digests-r20:
	scripts/compare_digests.sh $(R20_SIM_DIR)/logs $(R20_DIGEST_LOGS)

# SHORT LOADS ON RELEASE 1.3.1
# The 2.0 bench's short-load run on the 1.3.1 sources, with +release=1.3.1
# for their four slots and REVISION. It gives the figure before the change.
# R20_BEFORE_TESTS can name other tests of the 2.0 bench, which then run
# against release 1.3.1's bounds in the same way. A run passes when poppy
# exits 0 within the bench's seconds, the last BENCH line is BENCH PASS and
# the log has no error line.
R20_BEFORE_DIR   := build/r20/tb_r131
R20_BEFORE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_r131.json"))["files"]))')
R20_BEFORE_TESTS ?= short_loads
R20_BEFORE_LOG   := $(R20_BEFORE_DIR)/$(subst $(comma),_,$(R20_BEFORE_TESTS)).log
R20_RUN_SECONDS  ?= 40

short-loads-r131:
	@mkdir -p $(R20_BEFORE_DIR)
	@timeout $(R20_RUN_SECONDS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(R20_BEFORE_DIR)/cache \
	  --timescale 1ns/1ps -nospecify --top orne_vmu_tb \
	  models/fakeram_256x64.v models/fakeregfile_64x64.v $(R20_BEFORE_RTL) $(R20_BENCH) $(SIM_CELLS) \
	  +test=$(R20_BEFORE_TESTS) +release=1.3.1 +period_ns=1.111 > $(R20_BEFORE_LOG) 2>&1 < /dev/null; \
	status=$$?; \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $(R20_BEFORE_LOG) | tail -n 1); \
	grep -E "^ERROR|^FIGURE|short loads" $(R20_BEFORE_LOG) | head -n 20; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|$(POPPY_ERRORS)" $(R20_BEFORE_LOG); then \
	  echo "PASS: +test=$(R20_BEFORE_TESTS) on release 1.3.1, log $(R20_BEFORE_LOG)"; \
	else \
	  if [ $$status -eq 124 ]; then echo "stopped after $(R20_RUN_SECONDS) s"; fi; \
	  if [ -z "$$last" ]; then tail -n 20 $(R20_BEFORE_LOG); fi; \
	  echo "FAIL: +test=$(R20_BEFORE_TESTS) on release 1.3.1, exit $$status, log $(R20_BEFORE_LOG)"; exit 1; \
	fi

# SATURATING COUNTERS
# The 1.3.1 white-box counter run on the 2.0 RTL. The 2.0 top keeps the
# counter block as u_counters with release 1.3.1's signal names, so the
# bench's deposits and forces hold unchanged.
R20_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R20_DESIGN)"))["files"]))')

.PHONY: counters-sim-r20

counters-sim-r20:
	$(MAKE) --no-print-directory counters-sim-r131 R131_SIM_DIR=$(R20_SIM_DIR) R131_MODEL=$(R20_MODEL) \
	  R131_COUNTERS_TB=r20/tb/orne_vmu_counters_tb.sv R131_COUNTERS_RTL="$(R20_RTL)" SIM_MODELS="$(R20_SIM_MODELS)"

# FOUR-STATE CHECK ON THE 2.0 NETLIST
# The 1.1 rule with the 2.0 package, SRAM models and four-state bench, on a
# 2.0 netlist, by default the layout's final netlist. The bench holds the
# read of REVISION to 0x00020000, or to 2.1's 0x00020100 with
# XCHECK_ARGS=+release=2.1.
R20_XCHECK_NETLIST ?= build/r20/pnr/7_eco.v
R20_XCHECK_ORDER   ?= build/r20/pnr/scan_order.txt

.PHONY: xcheck-netlist-r20

xcheck-netlist-r20:
	@mkdir -p $(R20_SIM_DIR)/netlist
	python3 scripts/scan_chains.py --netlist $(R20_XCHECK_NETLIST) --order $(R20_XCHECK_ORDER) \
	  --table $(R20_SIM_DIR)/netlist/chains.txt --views $(R20_SIM_DIR)/netlist/cell_views.v \
	  $(R11_CELL_MODELS) $(R20_SIM_MODELS) > $(R20_SIM_DIR)/netlist/views.log 2>&1 \
	  || { tail -n 20 $(R20_SIM_DIR)/netlist/views.log; exit 1; }
	scripts/check_no_x_after_reset.sh $(R20_SIM_DIR)/netlist/xcheck.log \
	  poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top orne_vmu_xcheck_tb \
	  r20/rtl/vmu_pkg.sv $(R20_SIM_MODELS) $(R20_XCHECK_NETLIST) $(R20_XCHECK) \
	  $(R11_CELL_MODELS) $(R20_SIM_DIR)/netlist/cell_views.v +netlist $(XCHECK_ARGS)

# SHORT LOADS ON RELEASE 2.1
# The 2.0 bench's short-load run with +release=2.1, which expects 2.1's
# REVISION and holds the short-load rate to the same 4000 elements per 1000
# cycles as 2.0. R21_SHORT_DESIGN names the design description whose RTL is
# run. A run passes as for short-loads-r131, and a missing or unreadable
# design description fails.
R21_SHORT_DESIGN ?= design_r21.json
R21_SHORT_DIR    := build/r20/tb_r21
R21_SHORT_LOG    := $(R21_SHORT_DIR)/short_loads.log

.PHONY: short-loads-r21

short-loads-r21:
	@mkdir -p $(R21_SHORT_DIR)
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R21_SHORT_DESIGN)) \
	  || { echo "FAIL: no file list in $(R21_SHORT_DESIGN)"; exit 1; }; \
	timeout $(R20_RUN_SECONDS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(R21_SHORT_DIR)/cache \
	  --timescale 1ns/1ps -nospecify --top orne_vmu_tb \
	  $(R20_SIM_MODELS) $$rtl $(R20_BENCH) $(SIM_CELLS) \
	  +test=short_loads +release=2.1 +period_ns=1.111 > $(R21_SHORT_LOG) 2>&1 < /dev/null; \
	status=$$?; \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $(R21_SHORT_LOG) | tail -n 1); \
	grep -E "^ERROR|^FIGURE|short loads" $(R21_SHORT_LOG) | head -n 20; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|$(POPPY_ERRORS)" $(R21_SHORT_LOG); then \
	  echo "PASS: +test=short_loads +release=2.1 on $(R21_SHORT_DESIGN), log $(R21_SHORT_LOG)"; \
	else \
	  if [ $$status -eq 124 ]; then echo "stopped after $(R20_RUN_SECONDS) s"; fi; \
	  if [ -z "$$last" ]; then tail -n 20 $(R21_SHORT_LOG); fi; \
	  echo "FAIL: +test=short_loads +release=2.1 on $(R21_SHORT_DESIGN), exit $$status, log $(R21_SHORT_LOG)"; exit 1; \
	fi
