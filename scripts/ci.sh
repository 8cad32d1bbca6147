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

started=$SECONDS
results=$logs/results.txt
: > "$results"

# Each step runs to its end whatever the earlier ones gave; a step that
# can't run (a missing tool or file) fails like any other.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    tail -n 1 "$logs/$name.log"
    echo "PASS $name ($((SECONDS - begin)) s)"
    echo "PASS $name" >> "$results"
  else
    tail -n 25 "$logs/$name.log"
    echo "FAIL $name ($((SECONDS - begin)) s), log in $logs/$name.log"
    echo "FAIL $name" >> "$results"
  fi
}

openroad_check() {
  openroad -no_init -no_splash -exit "$1"
}

# Four lanes run side by side, the sources' checks, the flows through
# global placement, release 2.0's sources and release 2.1, each with its
# steps in order. Each lane's own output is
# printed when both have ended.
sources_lane() {
  # SOURCES
  # Coverage joined at RTL freeze (4fa4cb1).
  step signoff-sources signoff run signoff/orne_vmu.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

  # The 1.1 sources: the 1.0 RTL with the OVERRUN counters module, and the
  # 1.1 bench and model
  step signoff-sources-r11 signoff run signoff/orne_vmu_r11.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

  # The 1.0 GHz grade: the 1.1 sources and bench at a 1.0 ns clk
  step signoff-sources-1ghz signoff run signoff/orne_vmu_1ghz.toml "${jobs[@]}" --only lock,design,bench

  # Release 1.3: the 1.1 sources with REVISION, and the 1.3 bench and model
  step signoff-sources-r13 signoff run signoff/orne_vmu_r13.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

  # Release 1.3.1: saturating counters and REVISION 0x00010301, the 1.3.1
  # bench and model
  step signoff-sources-r131 signoff run signoff/orne_vmu_r131.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants

  # BENCH WITH THE RTL'S ASSERTIONS
  # Sign-off's build leaves assertions out. These check the FIFO, queue,
  # credit and slot bounds in every run, in four states in the team's
  # simulator and again in Verilator (at the end of the release 2.0 lane,
  # which is the shorter), since the 1.0 bench draws other stimulus there
  # for the same seed.
  step bench make bench

  # RELEASE 1.1 AND 1.3 BENCHES
  # The same runs and the overrun runs on the 1.1 RTL, and the REVISION
  # checks on the 1.3 RTL, their stimulus held to that of sign-off's
  # Verilator runs, and the four-state check of each RTL.
  step bench-r11 make bench-r11
  step bench-digests-r11 make bench-digests-r11
  step xcheck-r11 make xcheck-r11
  step bench-r13 make bench-r13
  step bench-digests-r13 make bench-digests-r13
  step xcheck-r13 make xcheck-r13
  step bench-r131 make bench-r131
  step bench-digests-r131 make bench-digests-r131
  step xcheck-r131 make xcheck-r131

  # SATURATION OF THE 1.3.1 COUNTERS
  # Near all ones by a deposit, in the simulator on the RTL, since the
  # ports need 2^32 stall cycles to get there
  step counters-sim-r131 make counters-sim-r131
}

layout_lane() {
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

  # 1.0 GHZ GRADE AND RELEASE 1.3 THROUGH GLOBAL PLACEMENT
  # Each with its own constraints, netlist and build folder, the
  # equivalence of its placed netlist, the early sign-off and the
  # floorplan, scan and threshold targets on its placed design; release
  # 1.3 with its spare cells and the REVISION check.
  for build in 1ghz r13; do
    step place-$build make place-$build
    step equiv-$build make equiv-$build
    step signoff-early-$build signoff run signoff/orne_vmu_$build.toml "${jobs[@]}" --early build/$build/pnr/3_place.def \
      --out build/signoff/orne_vmu_$build.early
    step floorplan-$build placed_check $build scripts/check_floorplan.tcl
    step slvt-$build placed_check $build scripts/check_slvt.tcl
  done
  step revision-r13 make check-revision FINAL=build/r13/pnr/3_place DESIGN_JSON=design_r13.json

  # RELEASE 1.3.1 EDIT
  # The counter edit planned, assigned to spares and applied on release
  # 1.3's placed layout, and proved equal to the resynthesised 1.3.1
  # netlist, as the release does on the routed layout
  step equiv-edit-placed-r131 make equiv-edit-placed-r131
}

# RELEASE 2.0
# The eight-slot derivative's sources: sign-off's checks with coverage and
# mutants, its bench in the simulator with the RTL's assertions and the
# proofs of its mutant survivors. Its layout is held by its DEF hash in
# make signoff-r20, so the placement lane is release 2.1's.
r20_lane() {
  step signoff-sources-r20 signoff run signoff/orne_vmu_r20.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants
  step bench-r20 make bench-r20
  step bench-digests-r20 make bench-digests-r20
  step xcheck-r20 make xcheck-r20
  step counters-sim-r20 make counters-sim-r20
  step proofs-r20 make proofs-r20

  step bench-verilator make bench-verilator
}

# RELEASE 2.1
# Release 2.0's function at less power: its sources' checks, its bench under
# the 2.1 selection, the proofs on its RTL, then release 2.0's outline
# through global placement with the same checks as above.
r21_lane() {
  step signoff-sources-r21 signoff run signoff/orne_vmu_r21.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants
  step bench-r21 make bench-r21
  step bench-digests-r21 make bench-digests-r21
  step xcheck-r21 make xcheck-r21
  step counters-sim-r21 make counters-sim-r21
  step short-loads-r21 make short-loads-r21
  step proofs-r21 make proofs-r21

  step place-r21 make place-r21
  step equiv-r21 make equiv-r21
  step signoff-early-r21 signoff run signoff/orne_vmu_r21.toml "${jobs[@]}" --early build/r21/pnr/3_place.def \
    --out build/signoff/orne_vmu_r21.early
  step floorplan-r21 make check-floorplan-r21 IMPL_LAYOUT_r21=3_place IMPL_LAYOUT_KEY_r21=place.key
  step slvt-r21 make check-slvt-r21 IMPL_LAYOUT_r21=3_place IMPL_LAYOUT_KEY_r21=place.key
  step scan-sim-r21 make scan-sim-r21 IMPL_LAYOUT_r21=3_place IMPL_LAYOUT_KEY_r21=place.key
  step bumps-r21 make check-bumps-r21 IMPL_LAYOUT_r21=3_place IMPL_LAYOUT_KEY_r21=place.key
  step revision-r21 make check-revision-r21 IMPL_LAYOUT_r21=3_place IMPL_LAYOUT_KEY_r21=place.key
}

placed_check() {
  PLACED_DEF=build/$1/pnr/3_place.def SYNTH_NETLIST=build/$1/syn/orne_vmu.synth.v \
    SYNCHRONIZERS=build/$1/syn/synchronizers.txt openroad_check "$2"
}

sources_lane > "$logs/lane_sources.txt" 2>&1 &
sources=$!
layout_lane > "$logs/lane_layout.txt" 2>&1 &
layout=$!
r20_lane > "$logs/lane_r20.txt" 2>&1 &
r20=$!
r21_lane > "$logs/lane_r21.txt" 2>&1 &
r21=$!
wait "$sources" "$layout" "$r20" "$r21"
cat "$logs/lane_sources.txt" "$logs/lane_layout.txt" "$logs/lane_r20.txt" "$logs/lane_r21.txt"

echo "CI took $((SECONDS - started)) s"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
((failed == 0))
