#!/usr/bin/env bash
# Lint of the RTL

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# Take the option
# --bad lints a copy of the RTL whose clock root has lost the line that drives its reset, so the lint must fail.
bad=0
case "${1:-}" in
  "") ;;
  --bad)
    bad=1
    echo "lint: --bad, the clock root's reset has no driver, the lint must FAIL"
    ;;
  *)
    echo "usage: scripts/lint.sh [--bad]"
    exit 2
    ;;
esac

# Find the tools
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "lint: FAIL $tool not found"
    exit 1
  fi
done

build=build/lint
rm -rf "$build"
mkdir -p "$build"

# List the design's files
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "lint: FAIL reading the file list of design.json"
  exit 1
}
if [ -z "$files" ]; then
  echo "lint: FAIL design.json lists no files"
  exit 1
fi

# Make the bad copy
if [ $bad -eq 1 ]; then
  mkdir -p "$build/rtl"
  cp rtl/*.sv "$build/rtl/" || { echo "lint: FAIL copying the RTL"; exit 1; }
  count=$(grep -c -x -F "  assign rst = !rst_n;" "$build/rtl/rstore_clock_root.sv")
  if [ "$count" -ne 1 ]; then
    echo "lint: FAIL the reset line is found $count times in the clock root, expected once"
    exit 1
  fi
  sed -i '/^  assign rst = !rst_n;$/d' "$build/rtl/rstore_clock_root.sv"
  files=$(echo "$files" | sed "s#rtl/#$build/rtl/#g")
fi

# Lint the top with the connection rules on
# The default rules are joined by the four that find a signal or pin left without a driver or a load. The kit's
# clock gate is read as its enable model, since the kit's cell files bring timing blocks and timescales of their own.
echo "lint: linting rstore and every module below it"
timeout 300 verilator --lint-only -Wwarn-UNDRIVEN -Wwarn-UNUSEDSIGNAL -Wwarn-PINCONNECTEMPTY -Wwarn-PINNOCONNECT \
  --timescale 1ns/1ps --top-module rstore $files models/*.v tests/formal/icg_enable.v > "$build/lint.log" 2>&1
code=$?
warnings=$(grep -c -E "^%(Warning|Error)" "$build/lint.log")
grep -E "^%(Warning|Error)" "$build/lint.log" | head -n 20
if [ $code -eq 124 ]; then
  echo "lint: FAIL time-out after 300 s"
  exit 1
fi
if [ $code -ne 0 ] || [ "$warnings" -ne 0 ]; then
  echo "lint: FAIL (exit $code, $warnings messages), see $build/lint.log"
  exit 1
fi
echo "lint: PASS, $(echo $files | wc -w) files, no messages"
