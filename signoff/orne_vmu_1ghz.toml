include = ["signoff/orne_vmu_1ghz.limits.toml", "signoff/orne_vmu.power.toml"]
design = "design_1ghz.json"

# The 1.0 GHz grade: the 1.1 sources implemented at a 1.0 ns clk by the
# release 1.0 flow in build/1ghz. The signed-off layout is the ECO stage's,
# which reads sign-off's parasitics of the final stage (-D layout=6_final).
[vars]
layout = "7_eco"

[files]
synth = "build/1ghz/syn/orne_vmu.synth.v"
def = "build/1ghz/pnr/$layout.def"
gds = "build/1ghz/pnr/$layout.gds"

# DROP-IN
# The grade fits the slot of release 1.0: the same ports, pin shapes, pin
# order and outline as the rebuilt release 1.0 layout.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 1.0 GHz grade must drop into the slot that the node top gives release 1.0"

# MODES
[[mode]]
name = "func"
# The reset inputs held to the 300 ps of the ports and registers document
sdc = ["constraints/orne_vmu_1ghz_func.sdc", "constraints/orne_vmu_reset_inputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orne_vmu_1ghz_shift.sdc"]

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

# In func the scan inputs are held low and the scan outputs, read only in shift, get 0.555 ns, release 1.0's
# half period. That is the stricter budget at 1.0 ns, where half a period would be 0.5 ns.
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
# that runs on the grade's layout must fail on it with the given message.
[[fault]]
name = "netlist_ld_error_unknown"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-1ghz"
says = "ld_error unknown after reset"
needs = ["build/1ghz/pnr/7_eco.v", "build/1ghz/pnr/scan_order.txt"]

[[fault]]
name = "turned_macro"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/turned_macro.py"
command = "make check-floorplan-1ghz"
says = "orientation MY, plan R0"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/syn/orne_vmu.synth.v", "build/1ghz/syn/synchronizers.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/slvt_swap.py"
command = "make check-slvt-1ghz"
says = "over the limit of 25%"
needs = ["build/1ghz/pnr/7_eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/1ghz/pnr/7_eco SCAN_ORDER=build/1ghz/pnr/scan_order.txt python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-1ghz"
says = "chain 3 position 300: SI of"
needs = ["build/1ghz/pnr/7_eco.v", "build/1ghz/pnr/scan_order.txt"]

[[fault]]
name = "unfed_strap"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/unfed_strap.py"
command = "make check-bumps-1ghz"
says = "1 of 3 straps under the pad unfed"
needs = ["build/1ghz/pnr/7_eco.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-1ghz FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/pnr/7_eco.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# Every clk tree cell of the grade, its root delay included, swapped to SLVT:
# insertion and skew still pass, but the mean arrival moves off release 1.0's
[[fault]]
name = "fast_clock_tree"
build = "FINAL=build/1ghz/pnr/7_eco python3 tests/faults/clock_tree_slvt.py"
command = "make clock-report-1ghz FINAL_CLOCK_CORNERS=SS"
says = "mean arrival at SS"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/pnr/7_eco.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# The grade's bump view with its row c1_r1 moved off the DEF's array, which
# the views check finds before the comparison with release 1.0
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved_slot.sh 1ghz check-layout-views-1ghz"
command = "make check-layout-views-1ghz"
says = "c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/pnr/7_eco.odb", "build/1ghz/pnr/7_eco.v", "build/1ghz/pnr/7_eco.gds",
  "build/1ghz/signoff/eco_input/parasitics/SS.spef", "build/1ghz/signoff/eco_input/parasitics/FF.spef",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One pin of the grade's LEF reaching twice as deep as release 1.0's, which
# only the comparison with release 1.0's views finds
[[fault]]
name = "slot_pin_deeper"
build = "python3 tests/faults/slot_pin_deeper.py 1ghz"
command = "make check-layout-views-1ghz"
says = "LEF pin req_valid differs from release 1.0's"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/pnr/7_eco.odb", "build/1ghz/pnr/7_eco.v", "build/1ghz/pnr/7_eco.gds",
  "build/1ghz/signoff/eco_input/parasitics/SS.spef", "build/1ghz/signoff/eco_input/parasitics/FF.spef",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One store pin moved four tracks along the west edge in the grade's DEF
[[fault]]
name = "pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- st_data\[5\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/1ghz/pnr/7_eco.def > build/1ghz/pnr/7_eco.moved.def && mv build/1ghz/pnr/7_eco.moved.def build/1ghz/pnr/7_eco.def'''
command = "make check-floorplan-1ghz"
says = "off its plan"
needs = ["build/1ghz/pnr/7_eco.def", "build/1ghz/syn/orne_vmu.synth.v", "build/1ghz/syn/synchronizers.txt"]
