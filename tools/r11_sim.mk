# RELEASE 1.1 SIMULATION
# make bench-r11, bench-verilator-r11 and xcheck-r11 run the rules of
# tools/sim.mk on the 1.1 design description, which names the 1.1 counters
# module and the bench and model under eco/tb, in a build folder of their
# own. make bench-digests-r11 then holds the stimulus digest of each run in
# poppy to the one that Verilator printed for it.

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
	$(R11_SIM) xcheck XCHECK_BENCH="$(R11_MODEL) tb/orne_vmu_xcheck_tb.sv"

bench-digests-r11:
	scripts/compare_digests.sh $(R11_SIM_DIR)/logs $(R11_SIM_DIR)/verilator/logs
