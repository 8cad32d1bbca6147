# RELEASE 1.3.1 SIMULATION
# make bench-r131, bench-verilator-r131 and xcheck-r131 run the rules of
# tools/sim.mk on the 1.3.1 design description, which names the saturating
# counters, the 1.3.1 register block and the bench and model under r131/tb,
# in a build folder of their own. make bench-digests-r131 holds the
# stimulus digest of each poppy run to the one that Verilator printed for
# it, in sign-off's bench check of the 1.3.1 configuration (signoff run
# signoff/orne_vmu_r131.toml with bench), or in make bench-verilator-r131
# with R131_DIGEST_LOGS=build/r131/tb/verilator/logs.

R131_DESIGN  := design_r131.json
R131_SIM_DIR := build/r131/tb
R131_MODEL   := $(shell python3 -c 'import json; print(json.load(open("$(R131_DESIGN)"))["model"])')
R131_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R131_DESIGN)"))["files"]))')
R131_XCHECK  := $(R131_MODEL) r131/tb/orne_vmu_xcheck_tb.sv
R131_SIM      = $(MAKE) --no-print-directory DESIGN_JSON=$(R131_DESIGN) SIM_DIR=$(R131_SIM_DIR)

.PHONY: bench-r131 bench-verilator-r131 xcheck-r131 bench-digests-r131

bench-r131:
	$(R131_SIM) bench

bench-verilator-r131:
	$(R131_SIM) bench-verilator

xcheck-r131:
	$(R131_SIM) xcheck XCHECK_BENCH="$(R131_XCHECK)"

R131_DIGEST_LOGS ?= build/signoff/orne_vmu_r131/bench

bench-digests-r131:
	scripts/compare_digests.sh $(R131_SIM_DIR)/logs $(R131_DIGEST_LOGS)

# FOUR-STATE CHECK ON THE 1.3.1 NETLIST
# The 1.1 rule with the 1.3.1 four-state bench, which holds the read of
# REVISION to 0x00010301, on the netlist of the metal-only change.
R131_XCHECK_NETLIST ?= build/r131/pnr/9_r131.v
R131_XCHECK_ORDER   ?= build/r131/pnr/scan_order.txt

.PHONY: xcheck-netlist-r131

xcheck-netlist-r131:
	$(MAKE) --no-print-directory xcheck-netlist-r11 R11_XCHECK_NETLIST=$(R131_XCHECK_NETLIST) \
	  R11_XCHECK_ORDER=$(R131_XCHECK_ORDER) R11_SIM_DIR=$(R131_SIM_DIR) R11_XCHECK_BENCH="$(R131_XCHECK)"

# SATURATING COUNTERS
# White-box run of the whole 1.3.1 RTL in poppy, four states. The bench
# deposits each stall counter near all ones by hierarchical assignment, which
# poppy reports once as a second writer of the register (warning row 342);
# that warning is expected. A run passes when poppy exits 0 within
# COUNTERS_SECONDS, the last COUNTERS line is COUNTERS PASS and the log has
# no error line. The log's DEPOSIT, ERROR and COUNTERS lines are printed.
R131_COUNTERS_TB  ?= r131/tb/orne_vmu_counters_tb.sv
R131_COUNTERS_RTL ?= $(R131_RTL)
R131_COUNTERS_LOG := $(R131_SIM_DIR)/counters/counters.log
COUNTERS_SECONDS  ?= 300

.PHONY: counters-sim-r131

counters-sim-r131:
	@mkdir -p $(R131_SIM_DIR)/counters
	@timeout $(COUNTERS_SECONDS) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps -nospecify --top orne_vmu_counters_tb \
	  $(SIM_MODELS) $(R131_COUNTERS_RTL) $(R131_MODEL) $(R131_COUNTERS_TB) $(SIM_CELLS) \
	  > $(R131_COUNTERS_LOG) 2>&1 < /dev/null; \
	status=$$?; \
	grep -E "^(DEPOSIT|ERROR|FATAL|COUNTERS|[A-Z_]+_STALLS:)|: error:" $(R131_COUNTERS_LOG) | head -n 60; \
	last=$$(grep -E "^COUNTERS (PASS|FAIL)" $(R131_COUNTERS_LOG) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "COUNTERS PASS" ] && ! grep -q -E "$(POPPY_ERRORS)" $(R131_COUNTERS_LOG); then \
	  echo "PASS: saturating counters, log $(R131_COUNTERS_LOG)"; \
	else \
	  if [ $$status -eq 124 ]; then echo "stopped after $(COUNTERS_SECONDS) s"; fi; \
	  if [ -z "$$last" ]; then tail -n 20 $(R131_COUNTERS_LOG); fi; \
	  echo "FAIL: saturating counters, exit $$status, log $(R131_COUNTERS_LOG)"; exit 1; \
	fi
