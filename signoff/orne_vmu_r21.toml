include = ["signoff/orne_vmu_r20.limits.toml", "signoff/orne_vmu_r21.power.toml"]
design = "design_r21.json"

# Release 2.1: release 2.0's function in release 2.0's slot at less power,
# REVISION 0x00020100, built in build/r21. It keeps release 2.0's limits,
# die area included, and adds goals of its own. The signed-off layout is
# the ECO stage's, which reads sign-off's parasitics of the final stage
# (-D layout=6_final).
[vars]
layout = "7_eco"

[files]
synth = "build/r21/syn/orne_vmu.synth.v"
def = "build/r21/pnr/$layout.def"
gds = "build/r21/pnr/$layout.gds"

# GOALS
# Power at TT on the workload stays under the bound of 53.2 mW, release
# 2.0's 56.24 mW less the 3.05 mW estimated from its power split before any
# trial (run record "Release 2.1 power: estimates and the bound").
[[goal]]
figure = "power_mw"
max = 53.2

# Setup at SS keeps a floor of 100 ps for the sizing of release 2.1, and
# hold keeps the flow's 5 ps margin at every corner in both modes.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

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
# Release 2.1 keeps release 1.3.1's saturating counters, so their saturated
# branch is reached only by the white-box counter simulation (make
# counters-sim-r21), which deposits each counter near all ones.
[[coverage.exclude]]
module = "vmu_counters"
text = ["if (&count) begin"]
reason = "The saturated branch of saturating_increment needs 2^32 stall cycles from the ports; the white-box counter simulation (make counters-sim-r21) covers it with deposits near all ones"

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
# that runs on release 2.1's layout must fail on it with the given message.

# The path from rst_n to the first stage of the clk reset synchronizer
# lengthened by a chain of 16 RVT buffers beside that flop, placed and
# routed as an ECO is: sign-off's slack check must meet the reset input past
# the 300 ps bound of the functional constraints.
[[fault]]
name = "reset_path_delayed"
build = "make reset-path-fault-r21 PNR_THREADS=4"
fails = "slack"
needs = ["build/r21/pnr/7_eco.odb", "build/r21/pnr/7_eco.def", "build/r21/pnr/decap_capacitance.txt"]

# One load lane pin moved four tracks along the east edge, off the east rule
# of release 2.0, which rests on the core height and not on the buffers
[[fault]]
name = "east_pin_off_plan"
build = '''awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && /^ *- ld_data\[100\] / {moved = 1} moved && $2 ~ /^(FIXED|PLACED)$/ {$5 += 192; moved = 0} {print}' build/r21/pnr/7_eco.def > build/r21/pnr/7_eco.moved.def && mv build/r21/pnr/7_eco.moved.def build/r21/pnr/7_eco.def'''
command = "make check-floorplan-r21"
says = "pin ld_data[100] off its plan"
needs = ["build/r21/pnr/7_eco.def", "build/r21/syn/orne_vmu.synth.v", "build/r21/syn/synchronizers.txt"]

# Buffer 1 of the east column turned from MY to R0, its pins away from the
# output register
[[fault]]
name = "turned_buffer"
build = '''sed 's/^\( *- buffer\\\[1\\\]\.u_sram\.u_sram fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' build/r21/pnr/7_eco.def > build/r21/pnr/7_eco.turned.def && mv build/r21/pnr/7_eco.turned.def build/r21/pnr/7_eco.def'''
command = "make check-floorplan-r21"
says = "orientation R0, plan MY"
needs = ["build/r21/pnr/7_eco.def", "build/r21/syn/orne_vmu.synth.v", "build/r21/syn/synchronizers.txt"]

# One spare island taken out of the final DEF, which the spare-reach check
# must find missing from the plan of the islands
[[fault]]
name = "spare_island_removed"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/spare_island_removed.py"
command = "make check-spares-r21"
says = "planned islands off"
needs = ["build/r21/pnr/7_eco.def", "build/r21/pnr/spare_islands.txt"]

# The island that the layout adds after the planned ones, over the region
# of the clk reset synchronizer, removed
[[fault]]
name = "spare_region_island_removed"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/spare_island_removed.py --added tests/cases/slot_r20/spare_islands.csv"
command = "make check-spares-r21"
says = "unit regions have no island over them"
needs = ["build/r21/pnr/7_eco.def", "build/r21/pnr/spare_islands.txt"]

# Checks shared with release 1.3, on release 2.1's layout
[[fault]]
name = "netlist_ld_error_unknown"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/netlist_ld_error_unknown.py"
command = "make xcheck-netlist-r21"
says = "ld_error unknown after reset"
needs = ["build/r21/pnr/7_eco.v", "build/r21/pnr/scan_order.txt"]

[[fault]]
name = "slvt_share"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/slvt_swap.py"
command = "make check-slvt-r21"
says = "over the limit of 25%"
needs = ["build/r21/pnr/7_eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "FINAL=build/r21/pnr/7_eco SCAN_ORDER=build/r21/pnr/scan_order.txt python3 tests/faults/scan_chain_cut.py"
command = "make scan-sim-r21"
says = "chain 3 position 300: SI of"
needs = ["build/r21/pnr/7_eco.v", "build/r21/pnr/scan_order.txt"]

# The feed points of one VDD strap under its bump dropped from release 2.1's
# supply sources
[[fault]]
name = "unfed_strap"
build = "python3 tests/faults/unfed_strap.py signoff/orne_vmu_r21.power.toml"
command = "make check-bumps-r21"
says = "1 of 3 straps under the pad unfed"
needs = ["build/r21/pnr/7_eco.def"]

[[fault]]
name = "weak_clock_leaf"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/weak_clock_leaf.py"
command = "make clock-report-r21 FINAL_CLOCK_CORNERS=SS"
says = "clk skew"
needs = ["build/r21/pnr/7_eco.def", "build/r21/pnr/7_eco.spef"]

# REVISION bit 17, which reads 1 in 0x00020100, folded: its tie
# cell loses the read multiplexer pin
[[fault]]
name = "revision_bit_folded"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/revision_bit_folded.py 17"
command = "make check-revision-r21"
says = "u_tie_high H drives 0 pins"
needs = ["build/r21/pnr/7_eco.v", "build/r21/pnr/7_eco.def"]

# Every clk trunk buffer above the clock gates and leaves turned into a
# BUFx2, which takes the tree past the insertion target at SS
[[fault]]
name = "weak_clock_trunk"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/weak_clock_trunk.py"
command = "make clock-report-r21 FINAL_CLOCK_CORNERS=SS"
says = "clk insertion"
needs = ["build/r21/pnr/7_eco.def", "build/r21/pnr/7_eco.spef"]

# The bump view with its row c1_r1 moved off the DEF's array. The check
# reads the layout views that make signoff-r21 made before sign-off, as
# they stand: make views-r21 needs the very sign-off run that plants this
# fault, and make check-layout-views-r21 would reach the stage keys, whose
# ECO extraction the copy of the build leaves out.
[[fault]]
name = "views_bump_moved"
build = "bash tests/faults/views_bump_moved_slot.sh r21"
command = "make check-layout-views-as-built-r21"
says = "c1_r1 is VDD (70.581, 73.035) pad 16.000 in the bump view"
needs = ["build/r21/pnr/7_eco.def", "build/r21/views/orne_vmu.v", "build/r21/views/orne_vmu.lef",
  "build/r21/views/orne_vmu_pins.csv", "build/r21/views/orne_vmu_bumps.csv", "build/r21/views/orne_vmu_grid.csv",
  "build/r21/views/work/pin_plan.csv"]

# Every logic cell off the clock tree of the final stage turned SLVT, as a
# threshold swap with no hold repair after it would leave it. The final
# stage must meet hold at every corner, and FF is the one that fails.
[[fault]]
name = "hold_swap_unrepaired"
build = "python3 tests/faults/hold_swap_unrepaired.py build/r21/pnr/6_final.def"
command = "make hold-reports-r21 HOLD_CORNERS=FF"
says = "FAIL hold at FF on build/r21/pnr/6_final.def"
needs = ["build/r21/pnr/4_cts.def", "build/r21/pnr/6_final.def", "build/r21/pnr/6_final.spef"]

# Release 2.0's fault revision_input_on_old_tie, a REVISION bit on two
# inputs of one gate (an AO32 used as an AO22) of which only one moves to
# the tie-high cell, has no place in release 2.1: in the first full pass
# (S25) every REVISION bit reaches one input of its read gate, so the
# fault's build finds no such gate. The REVISION check's one-load rule is
# still held on 2.1's netlist, and revision_bit_folded plants its fault.

[[fault]]
name = "counters_wrap"
patch = "tests/faults/counters_wrap_r21.patch"
command = "make counters-sim-r21"
says = "wrapped from ffffffff to 00000000 instead of holding at all ones"

[[fault]]
name = "counters_saturate_early"
patch = "tests/faults/counters_saturate_early_r21.patch"
command = "make counters-sim-r21"
says = "held at fffffffe, one count short of all ones"

[[fault]]
name = "counters_clear_loses"
patch = "tests/faults/counters_clear_loses_r21.patch"
command = "make counters-sim-r21"
says = "CLEAR at all ones lost"

# The drain waits one cycle after each load's last beat. The short-load
# run under the 2.1 selection must fail on the rate.
[[fault]]
name = "drain_bubble"
patch = "tests/faults/drain_bubble_r21.patch"
command = "make short-loads-r21"
says = "short loads at 2666 elements per 1000 cycles, at least 4000 expected"

# SLOT OF RELEASE 2.0
# Release 2.1 is held to extracts of release 2.0's layout in
# tests/cases/slot_r20. The views are the ones that make signoff-r21 made
# before sign-off, used as they stand.

# One pin of the 2.1 LEF reaching twice as deep as release 2.0's
[[fault]]
name = "slot_pin_deeper"
build = "python3 tests/faults/slot_pin_deeper.py r21 --as-built"
command = "make check-slot-as-built-r21"
says = "LEF pin req_valid differs from release 2.0's"
needs = ["build/r21/views/orne_vmu.lef", "build/r21/views/orne_vmu_pins.csv", "build/r21/views/orne_vmu_bumps.csv",
  "build/r21/views/orne_vmu_grid.csv"]

# The feed points of one VDD strap dropped from the sources written from
# the 2.1 grid
[[fault]]
name = "slot_sources_changed"
build = "python3 tests/faults/unfed_strap.py signoff/orne_vmu_r21.power.toml"
command = "make check-slot-as-built-r21"
says = "signoff/orne_vmu_r21.power.toml differs from release 2.0's"
needs = ["build/r21/views/orne_vmu.lef", "build/r21/views/orne_vmu_pins.csv", "build/r21/views/orne_vmu_bumps.csv",
  "build/r21/views/orne_vmu_grid.csv"]

# One AND4x1 of spare island 5 turned into an AND2x2
[[fault]]
name = "spare_type_swapped"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/spare_type_swapped.py"
command = "make check-slot-spares-r21"
says = "island 5 holds"
needs = ["build/r21/pnr/7_eco.def", "build/r21/pnr/spare_islands.txt"]

# Three BUFx2 between the clk port and the root of the tree, timed by a
# sign-off clocks run of the fault's own in the copy
[[fault]]
name = "clock_root_delay_added"
build = "FINAL=build/r21/pnr/7_eco python3 tests/faults/clock_root_delay_added.py"
command = "make check-arrival-r21 ARRIVAL_RUN=clocks"
says = "beyond 10 ps"
needs = ["build/r21/pnr/7_eco.def", "build/r21/syn/orne_vmu.synth.v"]
