include = ["signoff/orne_vmu.limits.toml", "signoff/orne_vmu.power.toml"]
design = "eco/design_r11.json"

# Release 1.1: the release 1.0 layout with the OVERRUN patch. The patch
# stage's layout is 8_patch, which the repair stage reads with sign-off's
# parasitics of it (-D layout=8_patch).
[vars]
layout = "9_r11"

[files]
synth = "build/r11/syn/orne_vmu.synth.v"
def = "build/r11/pnr/$layout.def"
gds = "build/r11/pnr/$layout.gds"

# FROZEN
# Everything but the patch stays as the release 1.0 flow rebuilds it.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The new OVERRUN flop joins the clock tree, and the three gates of the old
# snapshot_data[25] select are removed with their cone.
except = ["u_counters.overrun_q$_SDFFE_PP0P_", "_49051_", "_49052_", "_49053_"]
reason = "Release 1.1 adds the OVERRUN flop and the cones of the registers whose next state changed, as a patch on the routed release 1.0 layout"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_moved"
max = 0

# The patch's 24 gates and its flop; the repair added no buffer
[[goal]]
figure = "cells_added"
min = 25
max = 25

[[goal]]
figure = "cells_removed"
min = 3
max = 3

[[goal]]
figure = "setup_slack_func_SS_ns"    # release 1.0 less 5 ps
min = 0.1464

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
# The reset inputs held to the 300 ps of the ports and registers document
sdc = ["constraints/orne_vmu_func.sdc", "constraints/orne_vmu_reset_inputs.sdc"]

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

# FAULTS
# Each is planted in a copy of the project and its build. The first three
# break OVERRUN in the 1.1 counters module, which the 1.1 bench must find.
[[fault]]
name = "overrun_stuck_low"
patch = "tests/faults/overrun_stuck_low.patch"
fails = "bench"

[[fault]]
name = "overrun_on_first"
patch = "tests/faults/overrun_on_first.patch"
fails = "bench"

[[fault]]
name = "overrun_not_cleared"
patch = "tests/faults/overrun_not_cleared.patch"
fails = "bench"

# The own checks on the 1.1 layout, each with a fault of the kind the 1.0
# configuration plants in the 1.0 layout
[[fault]]
name = "netlist_ld_error_unknown"
build = "python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-r11"
says = "ld_error unknown after reset"
needs = ["build/r11/pnr/9_r11.v", "build/r11/pnr/scan_order.txt"]

[[fault]]
name = "turned_macro"
build = "FINAL=build/r11/pnr/9_r11 python3 tests/faults/turned_macro.py"
command = "make check-floorplan-r11"
says = "orientation MY, plan R0"
needs = ["build/r11/pnr/9_r11.def", "build/r11/syn/orne_vmu.synth.v", "build/r11/syn/synchronizers.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/r11/pnr/9_r11 python3 tests/faults/slvt_swap.py"
command = "make check-slvt-r11"
says = "over the limit of 25%"
needs = ["build/r11/pnr/9_r11.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/r11/pnr/9_r11 python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-r11"
says = "chain 3 position 300: SI of"
needs = ["build/r11/pnr/9_r11.v", "build/r11/pnr/scan_order.txt", "build/pnr/scan_order.txt"]

[[fault]]
name = "unfed_strap"
build = "FINAL=build/r11/pnr/9_r11 python3 tests/faults/unfed_strap.py"
command = "make check-bumps-r11"
says = "1 of 3 straps under the pad unfed"
needs = ["build/r11/pnr/9_r11.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/r11/pnr/9_r11 python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-r11 FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/r11/pnr/9_r11.def", "build/r11/pnr/9_r11.spef"]

# The 1.1 bump view with its row c1_r1 moved off the DEF's array
[[fault]]
name = "views_bump_moved"
build = "make --no-print-directory check-layout-views-r11 > /dev/null && sed -i 's/^c1_r1,VDD,67\\.799,/c1_r1,VDD,68.799,/' build/r11/views/orne_vmu_bumps.csv && grep -q '^c1_r1,VDD,68\\.799,' build/r11/views/orne_vmu_bumps.csv"
command = "make check-layout-views-r11"
says = "c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view"
needs = ["build/r11/pnr/9_r11.def", "build/r11/pnr/9_r11.odb", "build/r11/pnr/9_r11.v", "build/r11/pnr/9_r11.gds",
  "build/r11/signoff/patch_input/parasitics/SS.spef", "build/r11/signoff/patch_input/parasitics/FF.spef",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One store pin moved four tracks along the west edge in the 1.1 DEF
[[fault]]
name = "pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- st_data\[5\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/r11/pnr/9_r11.def > build/r11/pnr/9_r11.moved.def && mv build/r11/pnr/9_r11.moved.def build/r11/pnr/9_r11.def'''
command = "make check-floorplan-r11"
says = "off its plan"
needs = ["build/r11/pnr/9_r11.def", "build/r11/syn/orne_vmu.synth.v", "build/r11/syn/synchronizers.txt"]
