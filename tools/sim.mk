# SIMULATION
# The testbench runs in Verilator, as sign-off runs it, once for each plusargs
# entry of design.json. The four-state check of outputs after reset runs in
# Poppy. Both add the kit's cell models and the project's SRAM models, which
# sign-off supplies on its own. The cell models come last, because their
# timescale directive would otherwise round the bench's delays to 10 ps.
# The build evaluates the RTL's own assertions (receive FIFO and queue
# overflow, credit and slot counts), which sign-off's build leaves out, so
# every run of make bench checks them.

SIM_DIR        := build/tb
SIM_THREADS    ?= 4
SIM_CELLS      := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_MODELS     := models/fakeram_256x64.v models/fakeregfile_64x64.v
SIM_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH      := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"] or {}; print(" ".join(b.get("files", [])))')
SIM_BENCH_TOP  := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"] or {}; print(b.get("top", ""))')
SIM_PERIOD_NS  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_BINARY     := $(SIM_DIR)/obj/$(SIM_BENCH_TOP)

.PHONY: bench bench-build bench-run xcheck

# BENCH BUILD
$(SIM_BINARY): design.json $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --Mdir $(SIM_DIR)/obj --top-module $(SIM_BENCH_TOP) -o $(SIM_BENCH_TOP) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

bench-build: $(SIM_BINARY)

# BENCH RUNS
# Every run must end with BENCH PASS; the total time is printed at the end.
bench: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	@failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$$name.log 2>&1 < /dev/null; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -E "BENCH (PASS|FAIL)" $(SIM_DIR)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" $(SIM_DIR)/logs/$$name.log; then \
	    printf "PASS %-40s %6d ms\n" "$$name" $$ms; \
	  else \
	    printf "FAIL %-40s %6d ms  (log %s)\n" "$$name" $$ms $(SIM_DIR)/logs/$$name.log; failed=1; \
	  fi; \
	  grep "^FIGURE" $(SIM_DIR)/logs/$$name.log | sed 's/^/     /'; \
	done < $(SIM_DIR)/runs.txt; \
	echo "total $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms"; \
	exit $$failed

# One run by hand: make bench-run ARGS="+test=random +seed=3"
bench-run: $(SIM_BINARY)
	$(SIM_BINARY) $(ARGS) +period_ns=$(SIM_PERIOD_NS)

# FOUR-STATE CHECK
# No control output may be unknown after reset. XCHECK_RTL can point at
# another copy of the RTL, to see the check fail on a broken one.
XCHECK_RTL   ?= $(SIM_RTL)
XCHECK_BENCH := tb/vmu_ref_model.sv tb/orne_vmu_xcheck_tb.sv

xcheck:
	scripts/check_no_x_after_reset.sh $(SIM_DIR)/xcheck.log \
	  poppy sim --timescale 1ns/1ps -nospecify --top orne_vmu_xcheck_tb \
	  $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) $(SIM_CELLS)
