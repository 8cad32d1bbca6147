# SIMULATION
# make bench runs the testbench in poppy, in four states with the RTL's
# assertions on (receive FIFO and queue overflow, credit and slot counts),
# once for each plusargs entry of the design description (DESIGN_JSON,
# design.json unless set). make bench-verilator runs the
# same runs in Verilator, which sign-off builds the bench with, adding
# --assert because sign-off's build leaves the assertions out. Both add the
# kit's cell models and the project's SRAM models, which sign-off supplies
# on its own. The cell models come last, because their timescale directive
# would otherwise round the bench's delays to 10 ps.

DESIGN_JSON     ?= design.json
SIM_DIR         ?= build/tb
SIM_THREADS     ?= 4
SIM_CELLS       := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_MODELS      := models/fakeram_256x64.v models/$(BUFFER_SRAM).v
SIM_RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIM_BENCH       := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"] or {}; print(" ".join(b.get("files", [])))')
SIM_BENCH_TOP   := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"] or {}; print(b.get("top", ""))')
SIM_PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_RUN_SECONDS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["seconds"])')
SIM_SOURCES      = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)

.PHONY: bench bench-verilator bench-run xcheck

# BENCH RUNS
# $(1) is the command that takes a run's plusargs, $(2) the log folder and
# $(3) the simulator's own error lines. A run passes when the simulator exits
# 0 within the bench's seconds from DESIGN_JSON, its last BENCH line is
# BENCH PASS, and the log has no BENCH FAIL and no error line.
define bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(2)/runs.txt
	@if [ ! -s $(2)/runs.txt ]; then echo "FAIL: $(DESIGN_JSON) lists no bench runs"; exit 1; fi
	@failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(SIM_RUN_SECONDS) $(1) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|$(3)" $$log; then \
	    printf "PASS %-40s %6d ms\n" "$$name" $$ms; \
	  else \
	    printf "FAIL %-40s %6d ms  exit %d, log %s\n" "$$name" $$ms $$status $$log; failed=1; \
	    if [ $$status -eq 124 ]; then echo "     stopped after $(SIM_RUN_SECONDS) s"; fi; \
	    grep -E "^ERROR|BENCH FAIL|$(3)" $$log | sort | uniq -c | sort -rn | head -n 5; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/     /'; \
	done < $(2)/runs.txt; \
	echo "total $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms"; \
	exit $$failed
endef

# BENCH IN POPPY
# poppy compiles the bench on the first run and keeps the image in its cache
# folder, and the other runs reuse it.
POPPY_BENCH  = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
  --timescale 1ns/1ps -nospecify --top $(SIM_BENCH_TOP) $(SIM_SOURCES)
POPPY_ERRORS := ^(ERROR|FATAL): |: error:

bench:
	@mkdir -p $(SIM_DIR)
	@$(POPPY_BENCH) --lint-only > $(SIM_DIR)/lint.log 2>&1 || { tail -n 30 $(SIM_DIR)/lint.log; exit 1; }
	$(call bench_runs,$(POPPY_BENCH),$(SIM_DIR)/logs,$(POPPY_ERRORS))

# One run by hand: make bench-run ARGS="+test=random +seed=3"
bench-run:
	$(POPPY_BENCH) $(ARGS) +period_ns=$(SIM_PERIOD_NS)

# BENCH IN VERILATOR
# The key holds the hashes and paths of the sources, so that another
# SIM_RTL rebuilds the binary and the next plain run rebuilds it again.
SIM_BINARY := $(SIM_DIR)/obj/$(SIM_BENCH_TOP)

$(SIM_DIR)/verilator.key: $(SIM_SOURCES) FORCE
	$(call write_key,$(shell verilator --version))

$(SIM_BINARY): $(SIM_DIR)/verilator.key
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --Mdir $(SIM_DIR)/obj --top-module $(SIM_BENCH_TOP) -o $(SIM_BENCH_TOP) \
	  $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

bench-verilator: $(SIM_BINARY)
	$(call bench_runs,$(SIM_BINARY),$(SIM_DIR)/verilator/logs,%Error)

# FOUR-STATE CHECK
# No control output may be unknown after reset. XCHECK_RTL can point at
# another copy of the RTL, to see the check fail on a broken one, and
# XCHECK_ARGS adds plusargs (+release=2.1 for the 2.0 bench).
XCHECK_RTL   ?= $(SIM_RTL)
XCHECK_BENCH ?= tb/vmu_ref_model.sv tb/orne_vmu_xcheck_tb.sv
XCHECK_ARGS  ?=

xcheck:
	scripts/check_no_x_after_reset.sh $(SIM_DIR)/xcheck.log \
	  poppy sim --timescale 1ns/1ps -nospecify --top orne_vmu_xcheck_tb \
	  $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) $(SIM_CELLS) $(XCHECK_ARGS)
