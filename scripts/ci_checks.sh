#!/bin/bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

# Run one step in the background with its own log
start_step() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

# Wait for a step and report it
finish_step() {
  local name=$1
  local pid=$2
  wait "$pid"
  local rc
  rc=$(cat "build/ci/$name.rc" 2>/dev/null || echo 1)
  if [ "$rc" -eq 0 ]; then
    echo "ci: PASS $name"
  else
    echo "ci: FAIL $name (exit $rc), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
    status=1
  fi
}

# Check functions at both levels
# Coverage is judged on every landing since the RTL freeze.
start_step slice_function signoff run signoff/rstore_slice.toml --only lock,design,bench,mutants,coverage -j 3 \
  --out build/signoff/ci_slice_function
slice_function=$!
start_step top_function signoff run signoff/rstore.toml --only lock,design,bench,mutants,coverage -j 3 \
  --out build/signoff/ci_top_function
top_function=$!

# Build the slice through placement, with the flow's checks and the floorplan and scan target check
start_step slice_flow make ci-flow-slice
slice_flow=$!

# Simulate both levels with four-state values after reset
start_step four_state scripts/four_state_sim.sh
four_state=$!

# Lint the RTL for signals and pins without a driver or a load
start_step lint scripts/lint.sh
lint=$!

# Prove that the clock root's own reset changes no clock
start_step clock_root_proof scripts/clock_root_proof.sh
clock_root_proof=$!

finish_step slice_flow "$slice_flow"

# Shift a pattern through every slice chain
start_step slice_scan scripts/scan_shift_sim.sh build/rstore_slice/3_1_scan.v
slice_scan=$!

# Check constraints early on every level
start_step slice_early signoff run signoff/rstore_slice.toml --early build/rstore_slice/3_place.odb -j 2 \
  --out build/signoff/ci_slice_early
slice_early=$!
start_step top_synth bash -c "make slice-port-view && make -o build/rstore_slice/rstore_slice_slow.lib synth-top THREADS=2"
top_synth=$!
finish_step top_synth "$top_synth"
start_step top_early signoff run signoff/rstore.toml -D views=none --early build/rstore/synth.v -j 2 \
  --out build/signoff/ci_top_early
top_early=$!

finish_step four_state "$four_state"
finish_step lint "$lint"
finish_step clock_root_proof "$clock_root_proof"
finish_step slice_scan "$slice_scan"
finish_step slice_early "$slice_early"
finish_step top_early "$top_early"
finish_step slice_function "$slice_function"
finish_step top_function "$top_function"

if [ "$status" -eq 0 ]; then
  echo "ci: every check passed"
else
  echo "ci: some checks failed"
fi
exit "$status"
