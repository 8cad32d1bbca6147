#!/usr/bin/env bash
# Shifts a pseudo-random pattern through every scan chain of a netlist:
#   SCAN_SIM="COMMAND" scripts/scan_shift_sim.sh [NETLIST]
# SCAN_SIM is the simulator's command up to its file list, set by the make
# include of the simulator, so that this script names no tool.
set -uo pipefail

cd "$(dirname "$0")/.."
started=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# INPUTS
if [[ $# -gt 1 ]]; then
  fail "usage: SCAN_SIM=COMMAND $0 [NETLIST]"
fi
if [[ $# -eq 1 ]]; then
  netlist=$1
elif [[ -f build/pnr/7_eco.v ]]; then
  netlist=build/pnr/7_eco.v
else
  netlist=build/pnr/3_place.v
fi
order=${SCAN_ORDER:-build/pnr/scan_order.txt}
work=${SCAN_DIR:-build/scan}
bench=tests/cases/scan_shift_tb.sv
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_models=(models/fakeram_256x64.v "models/${BUFFER_SRAM:-fakeregfile_64x64}.v")
cell_models=("$cell_dir"/asap7sc7p5t_*.v "$cell_dir/empty.v")

[[ -n ${SCAN_SIM:-} ]] || fail "SCAN_SIM names no simulator command"
for file in "$netlist" "$order" "$bench" "${sram_models[@]}" "${cell_models[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
mkdir -p "$work"
name=$(basename "$netlist" .v)
table=$work/$name.chains.txt
views=$work/$name.cell_views.v
trace_log=$work/$name.trace.log
sim_log=$work/$name.sim.log
rm -f "$table" "$views" "$trace_log" "$sim_log"

# CHAIN TABLE
# Length from the scan order, inverting stages from the netlist's cells
# along each chain. A broken link fails here and still goes to simulation.
python3 scripts/scan_chains.py --netlist "$netlist" --order "$order" --table "$table" --views "$views" \
  "${cell_models[@]}" "${sram_models[@]}" > "$trace_log" 2>&1
trace_status=$?
[[ -f $table && -f $views ]] || { cat "$trace_log"; fail "no chain table from $netlist (log $trace_log)"; }

# SIMULATION
# The kit's models come after the netlist and testbench, since their
# timescale would otherwise carry over to both.
$SCAN_SIM "${sram_models[@]}" "$netlist" "$bench" "${cell_models[@]}" "$views" +chains="$table" \
  > "$sim_log" 2>&1
sim_status=$?

# JUDGEMENT
declare -A trace_line shift_line
problems=()
while read -r word rest; do
  case $word in
    TRACE) read -r chain domain flops inverting state <<< "$rest"
           trace_line[$chain]="$domain $flops $inverting $state" ;;
    ERROR) problems+=("trace: $rest") ;;
    chain) ;;
    *)     problems+=("unparsed trace line: $word $rest") ;;
  esac
done < "$trace_log"

done_line=""
while IFS= read -r line; do
  if [[ $line =~ ^CHAIN\ ([0-9]+)\ length\ ([0-9]+)\ inverting\ ([0-9]+)\ compared\ ([0-9]+)\ mismatches\ ([0-9]+)\ first\ ([0-9]+)$ ]]; then
    shift_line[${BASH_REMATCH[1]}]="${BASH_REMATCH[2]} ${BASH_REMATCH[3]} ${BASH_REMATCH[4]} ${BASH_REMATCH[5]} ${BASH_REMATCH[6]}"
  elif [[ $line =~ ^SHIFT\ DONE ]]; then
    done_line=$line
  elif [[ ! $line =~ ^\ \ chain\ [0-9]+:\  ]]; then
    problems+=("unparsed simulation line: $line")
  fi
done < "$sim_log"

[[ $sim_status -eq 0 ]] || problems+=("the simulation exited with status $sim_status")
[[ -n $done_line ]] || problems+=("the simulation did not finish the shift")

chains=0
flop_total=0
while read -r chain flops inverting; do
  chains=$((chains + 1))
  flop_total=$((flop_total + flops))
  read -r domain traced_flops traced_inverting trace_state <<< "${trace_line[$chain]:-? ? ? missing}"
  read -r sim_flops sim_inverting compared mismatches first <<< "${shift_line[$chain]:-? ? 0 ? 0}"
  polarity=$((inverting % 2 ? 1 : 0))
  if [[ ${shift_line[$chain]+set} && $sim_flops == "$flops" && $sim_inverting == "$inverting" && $compared -gt 0 && $mismatches == 0 ]]; then
    shift_state=pass
  elif [[ ${shift_line[$chain]+set} ]]; then
    shift_state="fail ($mismatches of $compared cycles wrong from cycle $first)"
  else
    shift_state="fail (no result)"
  fi
  printf "chain %2d  %-7s  %4d flops  %4d inverting stages, %-12s  links %s  shift %s\n" \
    "$chain" "$domain" "$flops" "$inverting" "$([[ $polarity == 1 ]] && echo inverted || echo not inverted)" "$trace_state" "$shift_state"
  [[ $trace_state == pass ]] || problems+=("chain $chain links $trace_state")
  [[ $shift_state == pass ]] || problems+=("chain $chain shift $shift_state")
done < "$table"
expected=$(sed -n 's/.*SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/vmu_pkg.sv)
[[ -n $expected && $chains -eq $expected ]] || problems+=("$chains chains in $table, not the package's ${expected:-unknown}")
[[ $trace_status -eq 0 ]] || grep -q . <<< "${problems[*]}" || problems+=("the chain trace exited with status $trace_status")

grep "^  chain" "$trace_log" "$sim_log" | sed 's/^[^:]*://' | head -n 20
elapsed=$((SECONDS - started))
if [[ ${#problems[@]} -gt 0 ]]; then
  printf '  %s\n' "${problems[@]}" | head -n 30
  fail "${#problems[@]} problems in $netlist, $elapsed s (logs $trace_log, $sim_log)"
fi
echo "SCAN PASS: $chains chains, $flop_total flops of $netlist shifted, ${done_line#SHIFT DONE }, $elapsed s"
