include = ["signoff/orne_vmu.limits.toml", "signoff/orne_vmu.power.toml"]
design = "design.json"

# The signed-off layout is the ECO stage's. The ECO stage reads sign-off's
# parasitics of the final stage's layout, with -D layout=6_final.
[vars]
layout = "7_eco"

[files]
synth = "build/syn/orne_vmu.synth.v"
def = "build/pnr/$layout.def"
gds = "build/pnr/$layout.gds"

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
# Each is planted in a copy of the project and its build, and the own check
# that runs on the final layout must fail on it with the given message.
[[fault]]
name = "turned_macro"
build = "python3 tests/faults/turned_macro.py"
command = "make check-floorplan"
says = "orientation MY, plan R0"
needs = ["build/pnr/7_eco.def", "build/syn/orne_vmu.synth.v", "build/syn/synchronizers.txt"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_swap.py"
command = "make check-slvt"
says = "over the limit of 25%"
needs = ["build/pnr/7_eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim"
says = "chain 3 position 300: SI of"
needs = ["build/pnr/7_eco.v"]

[[fault]]
name = "unknown_ld_error"
patch = "tests/faults/ld_error_no_reset.patch"
command = "make xcheck"
says = "ld_error unknown after reset"

[[fault]]
name = "unfed_strap"
build = "python3 tests/faults/unfed_strap.py"
command = "make check-bumps"
says = "1 of 3 straps under the pad unfed"
needs = ["build/pnr/7_eco.def"]

[[fault]]
name = "weak_clock_leaf"
build = "python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-final FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# The views check on a bump view whose row c1_r1 is moved off the DEF's array
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved.sh"
command = "make check-layout-views"
says = "c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view"
needs = ["build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds"]

# One store pin moved four tracks along the west edge in the final DEF,
# which the floorplan check on the final layout must find off its plan.
[[fault]]
name = "pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- st_data\[5\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/pnr/7_eco.def > build/pnr/7_eco.moved.def && mv build/pnr/7_eco.moved.def build/pnr/7_eco.def'''
command = "make check-floorplan"
says = "off its plan"
needs = ["build/pnr/7_eco.def", "build/syn/orne_vmu.synth.v", "build/syn/synchronizers.txt"]
