#!/usr/bin/env bash
# Clock root reset proof

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# Take the option
# --bad takes the reset term out of the slice gates' enable in both copies, so that the lost reset reaches
# clk_slice and the proof must fail.
bad=0
case "${1:-}" in
  "") ;;
  --bad)
    bad=1
    echo "clock_root_proof: --bad, the slice gates lose the reset term, the proof must FAIL"
    ;;
  *)
    echo "usage: scripts/clock_root_proof.sh [--bad]"
    exit 2
    ;;
esac

# Find the tools
for tool in sby yosys yosys-abc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "clock_root_proof: FAIL $tool not found"
    exit 1
  fi
done

build=build/formal/clock_root_reset
rm -rf "$build"
mkdir -p "$build/src"

# Copy the design's clock root
cp rtl/rstore_clock_root.sv rtl/rstore_resets.sv rtl/rstore_reset_sync.sv rtl/rstore_clock_gate.sv \
  rtl/rstore_clock_mux.sv tests/formal/icg_enable.v tests/formal/clock_root_reset.sv "$build/src/" || {
  echo "clock_root_proof: FAIL copying the sources"
  exit 1
}

# Edit one line of a copy, and fail unless it matches exactly once
edit_once() {
  local file=$1
  local pattern=$2
  local replacement=$3
  local count
  count=$(grep -c -x -F -- "$pattern" "$file")
  if [ "$count" -ne 1 ]; then
    echo "clock_root_proof: FAIL '$pattern' found $count times in $file, expected once"
    exit 1
  fi
  python3 -c '
import sys
path, old, new = sys.argv[1:4]
lines = open(path).read().split("\n")
lines = [new if line == old else line for line in lines]
open(path, "w").write("\n".join(lines))
' "$file" "$pattern" "$replacement" || { echo "clock_root_proof: FAIL editing $file"; exit 1; }
}

if [ $bad -eq 1 ]; then
  edit_once "$build/src/rstore_clock_root.sv" "  assign slice_enable = {4{reset_term}} | wake | busy_q;" \
    "  assign slice_enable = wake | busy_q;"
fi

# Make the copy without the reset
cp "$build/src/rstore_clock_root.sv" "$build/src/rstore_clock_root_lost.sv"
edit_once "$build/src/rstore_clock_root_lost.sv" "module rstore_clock_root (" "module rstore_clock_root_lost ("
edit_once "$build/src/rstore_clock_root_lost.sv" "  assign rst = !rst_n;" ""

# Write the proof
# The copy's rst has no driver left. Verilator's two-state model and the synthesis script (setundef -zero) read it
# as 0, and Icarus reads it as x, on which the if takes its else branch, so the proof ties it to 0.
cat > "$build/clock_root_reset.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal -sv rstore_reset_sync.sv rstore_resets.sv rstore_clock_mux.sv icg_enable.v
read_verilog -formal -sv rstore_clock_gate.sv rstore_clock_root.sv rstore_clock_root_lost.sv clock_root_reset.sv
prep -top clock_root_reset
setundef -undriven -zero

[files]
src/rstore_reset_sync.sv
src/rstore_resets.sv
src/rstore_clock_mux.sv
src/icg_enable.v
src/rstore_clock_gate.sv
src/rstore_clock_root.sv
src/rstore_clock_root_lost.sv
src/clock_root_reset.sv
SBY

# Run it
echo "clock_root_proof: proving that the clock root without its reset gives the same clocks from the first core reset on"
start=$SECONDS
(cd "$build" && timeout 300 sby -f clock_root_reset.sby) > "$build/sby.log" 2>&1
code=$?
status=$(cat "$build/clock_root_reset/status" 2>/dev/null)
tail -n 5 "$build/sby.log"
if [ $code -eq 124 ]; then
  echo "clock_root_proof: FAIL time-out after 300 s"
  exit 1
fi
if [ "$code" -ne 0 ] || [[ "$status" != PASS* ]]; then
  echo "clock_root_proof: FAIL (sby exit $code, status ${status:-none}), see $build/sby.log"
  exit 1
fi
echo "clock_root_proof: PASS in $((SECONDS - start)) s"
