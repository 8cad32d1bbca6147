#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"

# CI_JOBS caps the sign-off runs' cores, and the threads of layout and
# equivalence, where the machine is shared. The Makefile's SIGNOFF_JOBS
# holds a whole option and would reach this script.
jobs=()
if [[ -n ${CI_JOBS:-} ]]; then
  jobs=(-j "$CI_JOBS")
  export PNR_THREADS=$CI_JOBS
fi

passed=0
failed=0
started=$SECONDS

# Each step runs to its end whatever the earlier ones gave; a step that
# can't run (a missing tool or file) fails like any other.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 1 "$logs/$name.log"
    echo "PASS $name ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    tail -n 25 "$logs/$name.log"
    echo "FAIL $name ($((SECONDS - begin)) s), log in $logs/$name.log"
  fi
}

openroad_check() {
  openroad -no_init -no_splash -exit "$1"
}

# SOURCES
# Coverage joined at RTL freeze (4fa4cb1).
step signoff-sources signoff run signoff/orne_vmu.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

# The 1.1 sources: the 1.0 RTL with the OVERRUN counters module, and the
# 1.1 bench and model
step signoff-sources-r11 signoff run signoff/orne_vmu_r11.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

# The 1.0 GHz grade: the 1.1 sources and bench at a 1.0 ns clk
step signoff-sources-1ghz signoff run signoff/orne_vmu_1ghz.toml "${jobs[@]}" --only lock,design,bench

# Release 1.3: the 1.1 sources with REVISION, and the 1.3 bench and model
step signoff-sources-r13 signoff run signoff/orne_vmu_r13.toml "${jobs[@]}" --only lock,design,bench

# BENCH WITH THE RTL'S ASSERTIONS
# Sign-off's build leaves assertions out. These check the FIFO, queue,
# credit and slot bounds in every run, in four states in the team's
# simulator and again in Verilator, since the 1.0 bench draws other
# stimulus there for the same seed.
step bench make bench
step bench-verilator make bench-verilator

# RELEASE 1.1 BENCH
# The same runs and the overrun runs on the 1.1 RTL, their stimulus held
# to that of sign-off's Verilator runs of the 1.1 bench, and the four-state
# check of the 1.1 RTL.
step bench-r11 make bench-r11
step bench-digests-r11 make bench-digests-r11
step xcheck-r11 make xcheck-r11

# RELEASE 1.3 BENCH
# The same runs on the 1.3 RTL with the REVISION checks, held to sign-off's
# Verilator runs of the 1.3 bench, and the four-state check of the 1.3 RTL.
step bench-r13 make bench-r13
step bench-digests-r13 make bench-digests-r13
step xcheck-r13 make xcheck-r13

# FLOW TO GLOBAL PLACEMENT
# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
step place make place

# EQUIVALENCE
step equiv make equiv

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
step signoff-early signoff run signoff/orne_vmu.toml "${jobs[@]}" --early build/pnr/3_place.def --out build/signoff/orne_vmu.early

# FLOORPLAN, SCAN AND THRESHOLD TARGETS
step floorplan openroad_check scripts/check_floorplan.tcl
step slvt openroad_check scripts/check_slvt.tcl

# SCAN CHAINS AND BUMPS ON THE PLACED DESIGN
step scan-sim make scan-sim SCAN_NETLIST=build/pnr/3_place.v
step bumps make check-bumps BUMP_DEF=build/pnr/3_place.def

# 1.0 GHZ GRADE THROUGH GLOBAL PLACEMENT
# Its own constraints, netlist and build folder, with the equivalence of
# its placed netlist, the early sign-off and the floorplan, scan and
# threshold targets on its placed design.
step place-1ghz make place-1ghz
step equiv-1ghz make equiv-1ghz
step signoff-early-1ghz signoff run signoff/orne_vmu_1ghz.toml "${jobs[@]}" --early build/1ghz/pnr/3_place.def --out build/signoff/orne_vmu_1ghz.early

grade_check() {
  PLACED_DEF=build/1ghz/pnr/3_place.def SYNTH_NETLIST=build/1ghz/syn/orne_vmu.synth.v \
    SYNCHRONIZERS=build/1ghz/syn/synchronizers.txt openroad_check "$1"
}

step floorplan-1ghz grade_check scripts/check_floorplan.tcl
step slvt-1ghz grade_check scripts/check_slvt.tcl

echo "CI took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
((failed == 0))
