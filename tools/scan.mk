# SCAN SHIFT SIMULATION
# Poppy runs the shift testbench on the ECO stage's netlist, else the placed
# one, in four states from X, with the kit's cell models and no timing.
# Another netlist: make scan-sim SCAN_NETLIST=FILE
SCAN_SIM_COMMAND := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top scan_shift_tb
SCAN_NETLIST ?= $(wildcard $(FINAL).v)

.PHONY: scan-sim

scan-sim:
	SCAN_SIM="$(SCAN_SIM_COMMAND)" scripts/scan_shift_sim.sh $(SCAN_NETLIST)
