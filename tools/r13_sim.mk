# RELEASE 1.3 SIMULATION
# make bench-r13, bench-verilator-r13 and xcheck-r13 run the rules of
# tools/sim.mk on the 1.3 design description, which names the 1.3 register
# block with REVISION and the bench and model under r13/tb, in a build folder
# of their own. REVISION's wrappers instantiate the kit's TIEHI and TIELO
# cells, whose models come with the RVT cells of SIM_CELLS. make
# bench-digests-r13 holds the stimulus digest of each run in poppy to the one
# that Verilator printed for it, in sign-off's bench check of the 1.3
# configuration (signoff run signoff/orne_vmu_r13.toml with bench), or in
# make bench-verilator-r13 with R13_DIGEST_LOGS=build/r13/tb/verilator/logs.

R13_DESIGN  := design_r13.json
R13_SIM_DIR := build/r13/tb
R13_MODEL   := $(shell python3 -c 'import json; print(json.load(open("$(R13_DESIGN)"))["model"])')
R13_XCHECK  := $(R13_MODEL) r13/tb/orne_vmu_xcheck_tb.sv
R13_SIM      = $(MAKE) --no-print-directory DESIGN_JSON=$(R13_DESIGN) SIM_DIR=$(R13_SIM_DIR)

.PHONY: bench-r13 bench-verilator-r13 xcheck-r13 bench-digests-r13

bench-r13:
	$(R13_SIM) bench

bench-verilator-r13:
	$(R13_SIM) bench-verilator

xcheck-r13:
	$(R13_SIM) xcheck XCHECK_BENCH="$(R13_XCHECK)"

R13_DIGEST_LOGS ?= build/signoff/orne_vmu_r13/bench

bench-digests-r13:
	scripts/compare_digests.sh $(R13_SIM_DIR)/logs $(R13_DIGEST_LOGS)

# FOUR-STATE CHECK ON THE 1.3 NETLIST
# The 1.1 rule with the 1.3 four-state bench, on a 1.3 netlist, by default
# the layout's final netlist. The bench also holds the read of REVISION to
# 0x00010300, which fails if a tie cell has no model or lost its
# connection.
R13_XCHECK_NETLIST ?= build/r13/pnr/7_eco.v
R13_XCHECK_ORDER   ?= build/r13/pnr/scan_order.txt

.PHONY: xcheck-netlist-r13

xcheck-netlist-r13:
	$(MAKE) --no-print-directory xcheck-netlist-r11 R11_XCHECK_NETLIST=$(R13_XCHECK_NETLIST) \
	  R11_XCHECK_ORDER=$(R13_XCHECK_ORDER) R11_SIM_DIR=$(R13_SIM_DIR) R11_XCHECK_BENCH="$(R13_XCHECK)"
