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

# Only the nets whose pins the edit changed: 171, of which 49 are new
[[goal]]
figure = "nets_rerouted"
max = 171

[[goal]]
# Release 1.3 less 5 ps. Under the reset inputs' bound release 1.3's worst
# setup end at SS is the rst_n path at +142.2 ps, which the metal change
# leaves as it is; its worst data path end was +161.2 ps.
figure = "setup_slack_func_SS_ns"
min = 0.1372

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

# FAULTS OF THE METAL ROUTE
# A clock trunk with wiring on M6 and M7 named as changed, which the route
# must refuse before it removes anything on the held layers
[[fault]]
name = "metal_route_held_net"
build = "echo cfg_clk >> build/r131/pnr/changed_nets.txt"
command = "make metal-route-r131"
says = "reach V5 or above: cfg_clk"
needs = ["build/r13/pnr/7_eco.def", "build/r131/pnr/8_edit.def", "build/r131/pnr/8_edit.odb", "build/r131/pnr/changed_nets.txt"]

# FAULTS
# Each is planted in a copy of the project and its build, and the own check
# that runs on release 1.3.1's layout must fail on it with the given message.
[[fault]]
name = "netlist_ld_error_unknown"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-r131"
says = "ld_error unknown after reset"
needs = ["build/r131/pnr/9_r131.v", "build/r131/pnr/scan_order.txt"]

[[fault]]
name = "turned_macro"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/turned_macro.py"
command = "make check-floorplan-r131"
says = "orientation MY, plan R0"
needs = ["build/r131/pnr/9_r131.def", "build/r131/syn/orne_vmu.synth.v", "build/r131/syn/synchronizers.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/slvt_swap.py"
command = "make check-slvt-r131"
says = "over the limit of 25%"
needs = ["build/r131/pnr/9_r131.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/r131/pnr/9_r131 SCAN_ORDER=build/r131/pnr/scan_order.txt python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-r131"
says = "chain 3 position 300: SI of"
needs = ["build/r131/pnr/9_r131.v", "build/r131/pnr/scan_order.txt"]

[[fault]]
name = "unfed_strap"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/unfed_strap.py"
command = "make check-bumps-r131"
says = "1 of 3 straps under the pad unfed"
needs = ["build/r131/pnr/9_r131.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-r131 FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/9_r131.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# Every clk tree cell, its root delay included, swapped to SLVT: insertion
# and skew still pass, but the mean arrival moves off release 1.0's
[[fault]]
name = "fast_clock_tree"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/clock_tree_slvt.py"
command = "make clock-report-r131 FINAL_CLOCK_CORNERS=SS"
says = "mean arrival at SS"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/9_r131.spef", "build/pnr/7_eco.def", "build/pnr/7_eco.spef"]

# The bump view with its row c1_r1 moved off the DEF's array, which the
# views check finds before the comparison with release 1.0
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved_slot.sh r131 check-layout-views-r131"
command = "make check-layout-views-r131"
says = "c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/9_r131.odb", "build/r131/pnr/9_r131.v", "build/r131/pnr/9_r131.gds",
  "build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.odb", "build/r13/pnr/7_eco.v",
  "build/r131/pnr/8_edit.odb", "build/r131/pnr/8_edit.def", "build/r131/pnr/8_edit.v",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One pin of the LEF reaching twice as deep as release 1.0's, which only
# the comparison with release 1.0's views finds
[[fault]]
name = "slot_pin_deeper"
build = "python3 tests/faults/slot_pin_deeper.py r131"
command = "make check-layout-views-r131"
says = "LEF pin req_valid differs from release 1.0's"
needs = ["build/r131/pnr/9_r131.def", "build/r131/pnr/9_r131.odb", "build/r131/pnr/9_r131.v", "build/r131/pnr/9_r131.gds",
  "build/r13/pnr/7_eco.def", "build/r13/pnr/7_eco.odb", "build/r13/pnr/7_eco.v",
  "build/r131/pnr/8_edit.odb", "build/r131/pnr/8_edit.def", "build/r131/pnr/8_edit.v",
  "build/pnr/7_eco.def", "build/pnr/7_eco.odb", "build/pnr/7_eco.v", "build/pnr/7_eco.gds",
  "build/signoff/eco_input/parasitics/SS.spef", "build/signoff/eco_input/parasitics/FF.spef"]

# One store pin moved four tracks along the west edge in the DEF
[[fault]]
name = "pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- st_data\[5\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/r131/pnr/9_r131.def > build/r131/pnr/9_r131.moved.def && mv build/r131/pnr/9_r131.moved.def build/r131/pnr/9_r131.def'''
command = "make check-floorplan-r131"
says = "off its plan"
needs = ["build/r131/pnr/9_r131.def", "build/r131/syn/orne_vmu.synth.v", "build/r131/syn/synchronizers.txt"]

# REVISION bit 16 folded: its tie cell loses the read multiplexer pin
[[fault]]
name = "revision_bit_folded"
build = "FINAL=build/r131/pnr/9_r131 python3 tests/faults/revision_bit_folded.py"
command = "make check-revision-r131"
says = "u_tie_high H drives 0 pins"
needs = ["build/r131/pnr/9_r131.v", "build/r131/pnr/9_r131.def"]

# The edit's proof before routing, given release 1.3's netlist, which wraps
[[fault]]
name = "edit_not_made"
build = "cp build/r13/pnr/7_eco.v build/r131/pnr/8_edit.v"
command = "make check-edit-equiv-r131"
says = "equivalence of the edit: exit 1"
needs = ["build/r13/pnr/7_eco.v", "build/r131/pnr/8_edit.v", "build/r131/syn/orne_vmu.synth.v"]

# FAULTS OF THE MASK LIST
# One M7 box added to the 1.3.1 GDS, which the layer XOR against release
# 1.3 must name as a held mask that changed
[[fault]]
name = "mask_list_m7_shape"
build = "python3 tests/faults/mask_list_m7_shape.py"
command = "make mask-list-r131"
says = "70/0 (M7 drawing)"
needs = ["build/r13/pnr/7_eco.gds", "build/r131/pnr/9_r131.gds"]

# COVERAGE
# A stall counter needs 2^32 stall cycles to reach all ones from the ports,
# which no bench run can give. make counters-sim-r131 deposits each counter
# near all ones and checks this branch on the RTL instead.
# Mutant 107 of the control draw (seed 1) lies in this branch and survives
# the bench: '&count' stuck at 0 in u_counters.bank_stalls_q, which makes
# the counter wrap. The fault counters_wrap below is that change on all four
# counters, and the counter simulation fails on it.
[[coverage.exclude]]
module = "vmu_counters"
text = ["if (&count) begin"]
reason = "The saturated branch of saturating_increment needs 2^32 stall cycles from the ports; the white-box counter simulation (make counters-sim-r131) covers it with deposits near all ones"

# FAULTS OF THE 1.3.1 SOURCES
# Each breaks the saturating counters in a copy of the project, and the
# white-box counter simulation must fail on it with its own message.
[[fault]]
name = "counters_wrap"
patch = "tests/faults/counters_wrap.patch"
command = "make counters-sim-r131"
says = "wrapped from ffffffff to 00000000 instead of holding at all ones"

[[fault]]
name = "counters_saturate_early"
patch = "tests/faults/counters_saturate_early.patch"
command = "make counters-sim-r131"
says = "held at fffffffe, one count short of all ones"

[[fault]]
name = "counters_clear_loses"
patch = "tests/faults/counters_clear_loses.patch"
command = "make counters-sim-r131"
says = "CLEAR at all ones lost"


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
name = "scan_counters_wrap"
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
