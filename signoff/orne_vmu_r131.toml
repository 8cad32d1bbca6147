include = ["signoff/orne_vmu.limits.toml", "signoff/orne_vmu.power.toml"]
design = "design_r131.json"

# Release 1.3.1: saturating stall counters and METAL = 1, as a metal-only
# change on the routed release 1.3 layout. The edit connects spare cells,
# and only the nets whose pins changed are routed again, on M1 to M5.
[vars]
layout = "9_r131"

[files]
synth = "build/r131/syn/orne_vmu.synth.v"
def = "build/r131/pnr/$layout.def"
gds = "build/r131/pnr/$layout.gds"

# FROZEN
# The base layers and the masks of V5 to M9 are release 1.3's.
[frozen]
start = "build/r13/pnr/7_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Release 1.3.1 is a metal-only change on release 1.3: no cell is added, removed, moved or resized, and only M1 to M5 with the vias V0 to V4 change"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"    # release 1.3 less 5 ps
min = 0.1562

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/orne_vmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orne_vmu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# PORTS THE SPECIFICATION GIVES NO BUDGET
# Clock and reset inputs come from the same buffers as the data ports.
[[timing.port]]
name = ["clk", "cfg_clk", "rst_n", "cfg_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# In shift the tester drives and reads the functional ports with a quarter of the period, as it does the chains.
[[timing.port]]
name = ["req_*", "st_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ld_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In func the scan inputs are held low and the scan outputs, read only in shift, get half a clk period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched after global placement, so the RTL has only the scan ports. scan_mode is in the RTL and needs no hold."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable*"]
to = ["u_req_port.u_enable_sync.stage_q[0]"]
reason = "CTRL.ENABLE is a level held for many cycles, taken into clk by u_enable_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q*"]
to = ["u_counters.u_req_sync.stage_q[0]"]
reason = "Snapshot request of the four-phase handshake, taken into clk by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_ack*"]
to = ["u_regs.u_ack_sync.stage_q[0]"]
reason = "Snapshot acknowledge of the four-phase handshake, taken into cfg_clk by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage_q[1]"]
to = ["u_regs.u_clk_reset_sync.stage_q[0]"]
reason = "The clk domain's internal reset, shown as STATUS.CLK_RESET through u_clk_reset_sync in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_select*", "u_regs.snapshot_clear*"]
reason = "Held stable by the cfg side while snapshot_req is high, and used in clk only after u_req_sync has passed the request on"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data*"]
reason = "Holding register, written before snapshot_ack rises and copied into reg_rdata only after u_ack_sync has passed the acknowledge on"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage_q[0]"]
modes = ["func"]
reason = "The clk reset input, sampled as data by the two flops of its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_q[0]"]
modes = ["func"]
reason = "The cfg_clk reset input, sampled as data by the two flops of its reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "Bits 31:2 of a register write carry no field: CTRL has one bit and CLEAR two, and the register map keeps the rest reserved. Bits 1:0 are read."



# FAULTS OF THE 1.3.1 LAYOUT CHECKS
# Each is planted in a copy of the project and its build, and the own
# check that runs on release 1.3.1's layout must fail on it with the given
# message.

# One assigned input of a used spare moved back onto its island's tie net
[[fault]]
name = "spare_used_on_tie"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/spare_used_on_tie.py"
command = "make check-spares-r131"
says = "is left on its tie"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/spare_assignment.csv", "build/r13/pnr/7_eco.def",
  "build/r13/pnr/spare_islands.txt"]

# The output of a free spare inverter joined to a signal net of the change
[[fault]]
name = "spare_free_rewired"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/spare_free_rewired.py"
command = "make check-spares-r131"
says = "free spare pins rewired"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/spare_assignment.csv", "build/r13/pnr/7_eco.def",
  "build/r13/pnr/spare_islands.txt"]

# Release 1.3's netlist in place of the 1.3.1 one: its counters wrap from
# all ones to zero
[[fault]]
name = "counters_wrap"
build = "cp build/r13/pnr/7_eco.v build/r131/pnr/9_r131.v.fault && mv build/r131/pnr/9_r131.v.fault build/r131/pnr/9_r131.v"
command = "make scan-counters-r131"
says = "wrapped to 0x00000000"
needs = ["build/r13/pnr/7_eco.v", "build/r131/pnr/9_r131.v", "build/r131/pnr/scan_order.txt"]

# The output of a used spare taken off its net, which the paths through the
# change must find missing
[[fault]]
name = "spare_output_open"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/spare_output_open.py"
command = "make paths-r131 R131_PATH_CORNERS=SS"
says = "assigned pins missing from build/r131/pnr/9_r131.def"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/9_r131.spef", "build/r131/pnr/spare_assignment.csv"]
