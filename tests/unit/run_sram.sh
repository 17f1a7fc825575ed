#!/usr/bin/env bash
# SRAM wrapper unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set, so the kit's clock gate model cannot be found"
  exit 1
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  echo "FAIL: missing $kit_cells"
  exit 1
fi

out=build/sram
mkdir -p "$out"

rtl=(
  rtl/rstore_bist.sv
  rtl/rstore_sram_regfile.sv
  rtl/rstore_sram_bank.sv
  rtl/rstore_reset_sync.sv
  rtl/rstore_clock_gate.sv
  rtl/rstore_clock_mux.sv
)
models=(
  models/fakeregfile_64x64.v
  models/fakeram_256x128.v
)

# Silence warnings inside the kit cell library
cat > "$out/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$kit_cells"
VLT

# Lint every unit
# The kit's specify blocks are reported while parsing, before the configuration applies, so that warning is off.
for top in rstore_sram_regfile rstore_sram_bank rstore_reset_sync rstore_clock_gate rstore_clock_mux; do
  echo "lint $top"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
    "$out/kit.vlt" "${rtl[@]}" "${models[@]}" -v "$kit_cells"
done

# Check the models against the macro views
for macro in fakeregfile_64x64 fakeram_256x128; do
  echo "pins $macro"
  python3 - "$FLOW_HOME/platforms/asap7/lef/$macro.lef" "models/$macro.v" <<'PY'
import re
import sys

lef = open(sys.argv[1]).read()
view = {}
for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", lef, re.S):
    use = re.search(r"USE\s+(\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
    base = re.sub(r"\[\d+\]$", "", name)
    width = view.get(base, (direction, 0))[1] + 1
    view[base] = (direction, width)

model = {}
text = open(sys.argv[2]).read()
for direction, msb, name in re.findall(r"\b(input|output)\s+(?:wire|reg)\s+(?:\[(\d+):0\]\s+)?(\w+)", text):
    model[name] = (direction, int(msb) + 1 if msb else 1)

if view != model:
    print("FAIL: model pins differ from the LEF")
    for name in sorted(set(view) | set(model)):
        if view.get(name) != model.get(name):
            print(f"  {name}: LEF {view.get(name)} model {model.get(name)}")
    sys.exit(1)
print(f"  {len(view)} signal pins match")
PY
done

# Simulate with Verilator
# The bench forces a macro output, which Verilator reports as a flop with an asynchronous path.
echo "verilator build"
verilator --binary --timing -Wall -Wno-SPECIFYIGN -Wno-SYNCASYNCNET --timescale 1ns/1ps \
  --top-module sram_tb -Mdir "$out/obj" -j 2 \
  "$out/kit.vlt" tests/unit/sram_tb.sv "${rtl[@]}" "${models[@]}" -v "$kit_cells" > "$out/verilator_build.log" 2>&1 \
  || { cat "$out/verilator_build.log"; echo "FAIL: verilator build"; exit 1; }
echo "verilator run"
"$out/obj/Vsram_tb" | tee "$out/verilator.log"

# Show that the select check stops a test start under a port access
echo "verilator run with a test start under a read"
if "$out/obj/Vsram_tb" +select_violation > "$out/verilator_violation.log" 2>&1; then
  echo "FAIL: the run with a test start under a read ended without an error"
  exit 1
fi
if ! grep -q "Assertion failed in sram_tb.u_regfile.a_select_idle" "$out/verilator_violation.log"; then
  tail -n 5 "$out/verilator_violation.log"
  echo "FAIL: the run with a test start under a read stopped, but not on a_select_idle"
  exit 1
fi
echo "a_select_idle stopped the run with a test start under a read"

# Simulate with Icarus
# Icarus cannot parse the wrappers' clock assertions (both-edge clocking and |=>), so it reads a copy of the RTL with
# every labelled "assert property" statement left out. Verilator has checked them above.
echo "icarus build"
mkdir -p "$out/rtl"
icarus_rtl=()
for file in "${rtl[@]}"; do
  python3 -c '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^[ \t]*\w+:[ \t]*assert property\b.*?;[ \t]*$", "", text, flags=re.S | re.M)
open(sys.argv[2], "w").write(text)
' "$file" "$out/$file"
  icarus_rtl+=("$out/$file")
done
iverilog -g2012 -o "$out/sram_tb.vvp" -s sram_tb \
  tests/unit/sram_tb.sv "${icarus_rtl[@]}" "${models[@]}" "$kit_cells"
echo "icarus run"
vvp -n "$out/sram_tb.vvp" | tee "$out/icarus.log"

# Judge both runs
status=0
for log in verilator icarus; do
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$log.log" | tail -n 1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$log.log"; then
    echo "$log: PASS"
  else
    echo "$log: FAIL"
    status=1
  fi
done
exit $status
