include = ["signoff/orne_vmu.limits.toml", "signoff/orne_vmu.power.toml"]
design = "design_r13.json"

# Release 1.3: the 1.1 sources with REVISION and the spare cells,
# implemented afresh at 900 MHz by the release 1.0 flow in build/r13. The
# signed-off layout is the ECO stage's, which reads sign-off's parasitics of
# the final stage (-D layout=6_final).
[vars]
layout = "7_eco"

[files]
synth = "build/r13/syn/orne_vmu.synth.v"
def = "build/r13/pnr/$layout.def"
gds = "build/r13/pnr/$layout.gds"

# DROP-IN
# Release 1.3 fits the slot of release 1.0: the same ports, pin shapes, pin
# order and outline as the rebuilt release 1.0 layout.
[frozen]
start = "build/pnr/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 must drop into the slot that the node top gives release 1.0"

# TARGETS OF THE BASE
[[goal]]
figure = "setup_slack_func_SS_ns"    # release 1.1 less 20 ps
min = 0.1328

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
# that runs on release 1.3's layout must fail on it with the given message.
[[fault]]
name = "netlist_ld_error_unknown"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-r13"
says = "ld_error unknown after reset"
needs = ["build/r13/pnr/7_eco.v", "build/r13/pnr/scan_order.txt"]

[[fault]]
name = "turned_macro"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/turned_macro.py"
command = "make check-floorplan-r13"
says = "orientation MY, plan R0"
needs = ["build/r13/pnr/7_eco.def", "build/r13/syn/orne_vmu.synth.v", "build/r13/syn/synchronizers.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/slvt_swap.py"
command = "make check-slvt-r13"
says = "over the limit of 25%"
needs = ["build/r13/pnr/7_eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/r13/pnr/7_eco SCAN_ORDER=build/r13/pnr/scan_order.txt python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-r13"
says = "chain 3 position 300: SI of"
needs = ["build/r13/pnr/7_eco.v", "build/r13/pnr/scan_order.txt"]

[[fault]]
name = "unfed_strap"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/unfed_strap.py"
command = "make check-bumps-r13"
says = "1 of 3 straps under the pad unfed"
needs = ["build/r13/pnr/7_eco.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-r13 FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# Every clk tree cell, its root delay included, swapped to SLVT: insertion
# and skew still pass, but the mean arrival moves off release 1.0's
[[fault]]
name = "fast_clock_tree"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/clock_tree_slvt.py"
command = "make clock-report-r13 FINAL_CLOCK_CORNERS=SS"
says = "mean arrival at SS"
needs = ["build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# The bump view with its row c1_r1 moved off the DEF's array, which the
# views check finds before the comparison with release 1.0
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved_slot.sh r13 check-layout-views-r13"
command = "make check-layout-views-r13"
says = "c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view"
needs = ["build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.odb", "build/r13/pnr/7_eco.v", "build/r13/pnr/7_eco.gds",
  "build/r13/signoff/eco_input/parasitics/SS.spef", "build/r13/signoff/eco_input/parasitics/FF.spef",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One pin of the LEF reaching twice as deep as release 1.0's, which only
# the comparison with release 1.0's views finds
[[fault]]
name = "slot_pin_deeper"
build = "python3 tests/faults/slot_pin_deeper.py r13"
command = "make check-layout-views-r13"
says = "LEF pin req_valid differs from release 1.0's"
needs = ["build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.odb", "build/r13/pnr/7_eco.v", "build/r13/pnr/7_eco.gds",
  "build/r13/signoff/eco_input/parasitics/SS.spef", "build/r13/signoff/eco_input/parasitics/FF.spef",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One store pin moved four tracks along the west edge in the DEF
[[fault]]
name = "pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- st_data\[5\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/r13/pnr/7_eco.def > build/r13/pnr/7_eco.moved.def && mv build/r13/pnr/7_eco.moved.def build/r13/pnr/7_eco.def'''
command = "make check-floorplan-r13"
says = "off its plan"
needs = ["build/r13/pnr/7_eco.def", "build/r13/syn/orne_vmu.synth.v", "build/r13/syn/synchronizers.txt"]

# REVISION bit 16 folded: its tie cell loses the read multiplexer pin
[[fault]]
name = "revision_bit_folded"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/revision_bit_folded.py"
command = "make check-revision-r13"
says = "u_tie_high H drives 0 pins"
needs = ["build/r13/pnr/7_eco.v", "build/r13/pnr/7_eco.def"]

# One spare island taken out of the final DEF, which the spare-reach check
# must find missing from the plan of the islands
[[fault]]
name = "spare_island_removed"
build = "FINAL=build/r13/pnr/7_eco python3 tests/faults/spare_island_removed.py"
command = "make check-spares-r13"
says = "planned islands off"
needs = ["build/r13/pnr/7_eco.def", "build/r13/pnr/spare_islands.txt"]
