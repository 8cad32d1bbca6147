# RELEASE 1.1 SIMULATION
# make bench-r11, bench-verilator-r11 and xcheck-r11 run the rules of
# tools/sim.mk on the 1.1 design description, which names the 1.1 counters
# module and the bench and model under eco/tb, in a build folder of their
# own. make bench-digests-r11 then holds the stimulus digest of each run in
# poppy to the one that Verilator printed for it, in sign-off's bench check
# of the 1.1 configuration (signoff run signoff/orne_vmu_r11.toml with
# bench), or in make bench-verilator-r11 with
# R11_DIGEST_LOGS=build/r11/tb/verilator/logs.

R11_DESIGN  := eco/design_r11.json
R11_SIM_DIR := build/r11/tb
R11_MODEL   := $(shell python3 -c 'import json; print(json.load(open("$(R11_DESIGN)"))["model"])')
R11_SIM      = $(MAKE) --no-print-directory DESIGN_JSON=$(R11_DESIGN) SIM_DIR=$(R11_SIM_DIR)

.PHONY: bench-r11 bench-verilator-r11 xcheck-r11 bench-digests-r11

bench-r11:
	$(R11_SIM) bench

bench-verilator-r11:
	$(R11_SIM) bench-verilator

xcheck-r11:
	$(R11_SIM) xcheck XCHECK_BENCH="$(R11_MODEL) eco/tb/orne_vmu_xcheck_tb.sv"

R11_DIGEST_LOGS ?= $(R11_SIGNOFF_DIR)/bench

bench-digests-r11:
	scripts/compare_digests.sh $(R11_SIM_DIR)/logs $(R11_DIGEST_LOGS)

# FOUR-STATE CHECK ON THE 1.1 NETLIST
# The same bench on the 1.1 layout's netlist, with every threshold's cell
# model (LVT and SLVT cells as their RVT model) and the SRAM models, in
# four states from X. scan_out is left out of the judged outputs there.
R11_XCHECK_NETLIST ?= build/r11/pnr/9_r11.v
R11_XCHECK_ORDER ?= build/r11/pnr/scan_order.txt
R11_XCHECK_BENCH ?= $(R11_MODEL) eco/tb/orne_vmu_xcheck_tb.sv
R11_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: xcheck-netlist-r11

xcheck-netlist-r11:
	@mkdir -p $(R11_SIM_DIR)/netlist
	python3 scripts/scan_chains.py --netlist $(R11_XCHECK_NETLIST) --order $(R11_XCHECK_ORDER) \
	  --table $(R11_SIM_DIR)/netlist/chains.txt --views $(R11_SIM_DIR)/netlist/cell_views.v \
	  $(R11_CELL_MODELS) $(SIM_MODELS) > $(R11_SIM_DIR)/netlist/views.log 2>&1 \
	  || { tail -n 20 $(R11_SIM_DIR)/netlist/views.log; exit 1; }
	scripts/check_no_x_after_reset.sh $(R11_SIM_DIR)/netlist/xcheck.log \
	  poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top orne_vmu_xcheck_tb \
	  rtl/vmu_pkg.sv $(SIM_MODELS) $(R11_XCHECK_NETLIST) $(R11_XCHECK_BENCH) \
	  $(R11_CELL_MODELS) $(R11_SIM_DIR)/netlist/cell_views.v +netlist
