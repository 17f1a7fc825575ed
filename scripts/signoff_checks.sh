#!/bin/bash
# Sign-off runs and the project's own checks on the routed levels
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff_checks
mkdir -p "$out"
threads=${THREADS:-8}
failed=()

# Run one check with its own log and keep going
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff_checks: start $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "signoff_checks: $name passed ($((SECONDS - start)) s)"
  else
    echo "signoff_checks: $name FAILED, exit $status ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 8 "$out/$name.log"
    failed+=("$name")
  fi
}

# Judge one sign-off run by its verdict
# An open run exits 0, so the verdict line decides.
judge_signoff() {
  local name=$1
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$out/$name.log" | tail -n 1)
  echo "signoff_checks: $name verdict: ${verdict:-none}"
  if [ "$verdict" != "SIGNOFF PASS" ] && [[ " ${failed[*]} " != *" $name "* ]]; then
    failed+=("$name")
  fi
}

# Sign off the slice, then the top, which reads the slice's report
check signoff_rstore_slice signoff run signoff/rstore_slice.toml -j "$threads"
judge_signoff signoff_rstore_slice
check signoff_rstore signoff run signoff/rstore.toml -j "$threads"
judge_signoff signoff_rstore

# Shift a pattern through every chain of the routed netlists
check scan_slice scripts/scan_shift_sim.sh build/rstore_slice/final.v build/rstore_slice/4_1_scan.chains
check scan_top scripts/scan_shift_sim.sh --top build/rstore/final.v build/rstore/4_1_scan.chains \
  build/rstore_slice/final.v build/rstore_slice/4_1_scan.chains

# Simulate both levels with four-state values after reset
check four_state scripts/four_state_sim.sh

# Lint the RTL and prove the clock root's reset
check lint scripts/lint.sh
check clock_root_proof scripts/clock_root_proof.sh

# Time both levels flat, with each copy's extracted parasitics
check flat_timing scripts/flat_timing.sh --threads "$threads"

# Read the slice's hand-off views back against its routed netlist
check view_check_slice scripts/view_check.sh --level rstore_slice --threads "$threads"

# Measure the layout figures of both levels
check layout_slice scripts/layout_figures.sh --level rstore_slice --db build/rstore_slice/final.odb \
  --spef build/rstore_slice/final.spef --threads "$threads"
check layout_top scripts/layout_figures.sh --level rstore --db build/rstore/final.odb \
  --spef build/rstore/final.spef --slice-db build/rstore_slice/final.odb --threads "$threads"

# Measure the workload power and draw the IR map at peak load
check power scripts/power_figures.sh --top-odb build/rstore/final.odb --slice-odb build/rstore_slice/final.odb \
  --top-spef build/rstore/final.spef --slice-spef build/rstore_slice/final.spef
check ir_map python3 scripts/ir_map.py

if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff_checks: PASS, every level signed off and every own check passed"
  exit 0
fi
echo "signoff_checks: FAIL: ${failed[*]}"
exit 1
