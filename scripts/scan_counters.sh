#!/usr/bin/env bash
# Loads the stall counters at all ones and at all ones less one through the
# scan chains of a netlist, with every stall condition set, captures one
# clk edge and reads the counters back:
#   SCAN_SIM="COMMAND" SCAN_ORDER=FILE scripts/scan_counters.sh NETLIST
# SCAN_SIM is the simulator's command up to its file list, set by the make
# include of the simulator, so that this script names no tool.
# SCAN_COUNTERS_EXPECT=wrap expects the wrapping counters of releases
# before 1.3.1, SCAN_COUNTERS_SET="NAME=VALUE ..." loads further flops, and
# SCAN_COUNTERS_ASSIGNMENT names a change's spare assignment, whose spare
# flops the plan lists.
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "SCAN COUNTERS FAIL: $*"
  exit 1
}

# INPUTS
[[ $# -eq 1 ]] || fail "usage: SCAN_SIM=COMMAND SCAN_ORDER=FILE $0 NETLIST"
netlist=$1
order=${SCAN_ORDER:-}
expect=${SCAN_COUNTERS_EXPECT:-saturate}
work=${SCAN_DIR:-build/scan}/counters_$expect
bench=tests/cases/scan_counters_tb.sv
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_models=(models/fakeram_256x64.v "models/${BUFFER_SRAM:-fakeregfile_64x64}.v")
cell_models=("$cell_dir"/asap7sc7p5t_*.v "$cell_dir/empty.v")

[[ -n ${SCAN_SIM:-} ]] || fail "SCAN_SIM names no simulator command"
[[ -n $order ]] || fail "SCAN_ORDER names no scan order"
for file in "$netlist" "$order" "$bench" "${sram_models[@]}" "${cell_models[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
mkdir -p "$work"
stimulus=$work/stimulus.txt
plan=$work/plan.json
views=$work/cell_views.v
sim_log=$work/sim.log
rm -f "$stimulus" "$plan" "$views" "$sim_log"

# PLAN
# The LVT and SLVT views come from the chain tracer, which also checks
# every link that the plan relies on.
python3 scripts/scan_chains.py --netlist "$netlist" --order "$order" --table "$work/chains.txt" --views "$views" \
  "${cell_models[@]}" "${sram_models[@]}" > "$work/trace.log" 2>&1
[[ -f $views ]] || { tail -n 20 "$work/trace.log"; fail "no cell views from $netlist (log $work/trace.log)"; }
settings=()
for setting in ${SCAN_COUNTERS_SET:-}; do
  settings+=(--set "$setting")
done
python3 scripts/scan_counters.py plan --netlist "$netlist" --order "$order" --stimulus "$stimulus" --plan "$plan" \
  --expect "$expect" --assignment "${SCAN_COUNTERS_ASSIGNMENT:-}" "${settings[@]}" "${cell_models[@]}" "${sram_models[@]}" || exit 1

# SIMULATION
# The kit's models come after the netlist and testbench, since their
# timescale would otherwise carry over to both.
$SCAN_SIM "${sram_models[@]}" "$netlist" "$bench" "${cell_models[@]}" "$views" +stimulus="$stimulus" \
  > "$sim_log" 2>&1
status=$?
if grep -q "^ERROR" "$sim_log"; then
  grep "^ERROR" "$sim_log" | head -n 5
  fail "the testbench stopped (log $sim_log)"
fi

# JUDGEMENT
python3 scripts/scan_counters.py judge --plan "$plan" --log "$sim_log" || exit 1
[[ $status -eq 0 ]] || fail "the simulation exited with status $status (log $sim_log)"
