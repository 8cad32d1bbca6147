include = ["signoff/orne_vmu_r20.limits.toml", "signoff/orne_vmu_r20.power.toml"]
design = "design_r20.json"

# Release 2.0: eight loads in flight with 128x64 buffer SRAMs, on an outline
# of its own, built in build/r20. The signed-off layout is the ECO stage's,
# which reads sign-off's parasitics of the final stage (-D layout=6_final).
[vars]
layout = "7_eco"

[files]
synth = "build/r20/syn/orne_vmu.synth.v"
def = "build/r20/pnr/$layout.def"
gds = "build/r20/pnr/$layout.gds"

# MODES
[[mode]]
name = "func"
# The reset inputs held to the 300 ps of the ports and registers document
sdc = ["constraints/orne_vmu_r20_func.sdc", "constraints/orne_vmu_reset_inputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orne_vmu_r20_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# COVERAGE
# Release 2.0 keeps release 1.3.1's saturating counters, so their saturated
# branch is reached only by the white-box counter simulation (make
# counters-sim-r20), which deposits each counter near all ones.
[[coverage.exclude]]
module = "vmu_counters"
text = ["if (&count) begin"]
reason = "The saturated branch of saturating_increment needs 2^32 stall cycles from the ports; the white-box counter simulation (make counters-sim-r20) covers it with deposits near all ones"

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
# that runs on release 2.0's layout must fail on it with the given message.

# One load lane pin moved four tracks along the east edge, off the east rule
# of release 2.0, which rests on the core height and not on the buffers
[[fault]]
name = "east_pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- ld_data\[100\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/r20/pnr/7_eco.def > build/r20/pnr/7_eco.moved.def && mv build/r20/pnr/7_eco.moved.def build/r20/pnr/7_eco.def'''
command = "make check-floorplan-r20"
says = "pin ld_data[100] off its plan"
needs = ["build/r20/pnr/7_eco.def", "build/r20/syn/orne_vmu.synth.v", "build/r20/syn/synchronizers.txt"]

# Buffer 1 of the east column turned from MY to R0, its pins away from the
# output register
[[fault]]
name = "turned_buffer"
build = '''sed 's/^\( *- buffer\\\[1\\\]\.u_sram\.u_sram fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' build/r20/pnr/7_eco.def > build/r20/pnr/7_eco.turned.def && mv build/r20/pnr/7_eco.turned.def build/r20/pnr/7_eco.def'''
command = "make check-floorplan-r20"
says = "orientation R0, plan MY"
needs = ["build/r20/pnr/7_eco.def", "build/r20/syn/orne_vmu.synth.v", "build/r20/syn/synchronizers.txt"]

# One spare island taken out of the final DEF, which the spare-reach check
# must find missing from the plan of the islands
[[fault]]
name = "spare_island_removed"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/spare_island_removed.py"
command = "make check-spares-r20"
says = "planned islands off"
needs = ["build/r20/pnr/7_eco.def", "build/r20/pnr/spare_islands.txt"]

# Checks shared with release 1.3, on release 2.0's layout
[[fault]]
name = "netlist_ld_error_unknown"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-r20"
says = "ld_error unknown after reset"
needs = ["build/r20/pnr/7_eco.v", "build/r20/pnr/scan_order.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/slvt_swap.py"
command = "make check-slvt-r20"
says = "over the limit of 25%"
needs = ["build/r20/pnr/7_eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/r20/pnr/7_eco SCAN_ORDER=build/r20/pnr/scan_order.txt python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-r20"
says = "chain 3 position 300: SI of"
needs = ["build/r20/pnr/7_eco.v", "build/r20/pnr/scan_order.txt"]

# The feed points of one VDD strap under its bump dropped from release 2.0's
# supply sources
[[fault]]
name = "unfed_strap"
build = "python3 tests/faults/unfed_strap.py signoff/orne_vmu_r20.power.toml"
command = "make check-bumps-r20"
says = "1 of 3 straps under the pad unfed"
needs = ["build/r20/pnr/7_eco.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-r20 FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/r20/pnr/7_eco.def", "build/r20/pnr/7_eco.spef"]

# REVISION bit 17, the one bit that reads 1 in 0x00020000, folded: its tie
# cell loses the read multiplexer pin
[[fault]]
name = "revision_bit_folded"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/revision_bit_folded.py 17"
command = "make check-revision-r20"
says = "u_tie_high H drives 0 pins"
needs = ["build/r20/pnr/7_eco.v", "build/r20/pnr/7_eco.def"]

# Every clk trunk buffer above the clock gates and leaves turned into a
# BUFx2, which takes the tree past the insertion target at SS
[[fault]]
name = "weak_clock_trunk"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/weak_clock_trunk.py"
command = "make clock-report-r20 FINAL_CLOCK_CORNERS=SS"
says = "clk insertion"
needs = ["build/r20/pnr/7_eco.def", "build/r20/pnr/7_eco.spef"]

# The bump view with its row c1_r1 moved off the DEF's array. The check
# reads the layout views that make signoff-r20 made before sign-off, as
# they stand: make views-r20 needs the very sign-off run that plants this
# fault, and make check-layout-views-r20 would reach the stage keys, whose
# ECO extraction the copy of the build leaves out.
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved_slot.sh r20"
command = "make check-layout-views-as-built-r20"
says = "c1_r1 is VDD (70.581, 73.035) pad 16.000 in the bump view"
needs = ["build/r20/pnr/7_eco.def", "build/r20/views/orne_vmu.v", "build/r20/views/orne_vmu.lef",
  "build/r20/views/orne_vmu_pins.csv", "build/r20/views/orne_vmu_bumps.csv", "build/r20/views/orne_vmu_grid.csv",
  "build/r20/views/work/pin_plan.csv"]

# Every logic cell off the clock tree of the final stage turned SLVT, as a
# threshold swap with no hold repair after it would leave it. The final
# stage must meet hold at every corner, and FF is the one that fails.
[[fault]]
name = "hold_swap_unrepaired"
build = "python3 tests/faults/hold_swap_unrepaired.py build/r20/pnr/6_final.def"
command = "make hold-reports-r20 HOLD_CORNERS=FF"
says = "FAIL hold at FF on build/r20/pnr/6_final.def"
needs = ["build/r20/pnr/4_cts.def", "build/r20/pnr/6_final.def", "build/r20/pnr/6_final.spef"]

# REVISION moved to METAL 4 by metal, in which bit 2's gate (an AO32 used
# as an AO22) gets A2 from the tie-high cell while A3 stays on the old
# tie-low
[[fault]]
name = "revision_input_on_old_tie"
patch = "tests/faults/revision_metal_4.patch"
build = "FINAL=build/r20/pnr/7_eco python3 tests/faults/revision_input_on_old_tie.py 2"
command = "make check-revision-r20"
says = "stays on the twin u_regs.u_revision[2].u_bit.u_tie_low"
needs = ["build/r20/pnr/7_eco.v", "build/r20/pnr/7_eco.def"]

# FAULTS OF THE 2.0 SOURCES
# Release 2.0 keeps release 1.3.1's counter block, so the 1.3.1 patches
# apply as they are, and the white-box counter simulation on the 2.0 RTL
# must fail on each with its own message.
[[fault]]
name = "counters_wrap"
patch = "tests/faults/counters_wrap.patch"
command = "make counters-sim-r20"
says = "wrapped from ffffffff to 00000000 instead of holding at all ones"

[[fault]]
name = "counters_saturate_early"
patch = "tests/faults/counters_saturate_early.patch"
command = "make counters-sim-r20"
says = "held at fffffffe, one count short of all ones"

[[fault]]
name = "counters_clear_loses"
patch = "tests/faults/counters_clear_loses.patch"
command = "make counters-sim-r20"
says = "CLEAR at all ones lost"
