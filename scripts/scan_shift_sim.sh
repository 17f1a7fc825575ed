#!/bin/bash
# Scan shift simulation of a stitched slice or top
set -euo pipefail

usage() {
  echo "usage: scan_shift_sim.sh [--bad] [NETLIST [CHAINS]]"
  echo "       scan_shift_sim.sh [--bad] --top TOP_NETLIST TOP_CHAINS SLICE_NETLIST SLICE_CHAINS"
  echo "  --bad  cross scan_in[2] and scan_in[21] at the top, or lengthen slice chain 0 by one flop, so the run fails"
}

root=$(cd "$(dirname "$0")/.." && pwd)
top=0
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=1; shift ;;
    --bad) bad=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; echo "FAIL: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done

# Check the arguments and the kit
if [ $top = 1 ]; then
  if [ $# -ne 4 ]; then
    usage
    echo "FAIL: --top takes four files"
    exit 1
  fi
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL: missing $file"
      exit 1
    fi
  done
  netlist=$(realpath "$1")
  chains=$(realpath "$2")
  slice_netlist=$(realpath "$3")
  slice_chains=$(realpath "$4")
  out=$root/build/scan/sim/top_$(basename "${netlist%.v}")
else
  if [ $# -gt 2 ]; then
    usage
    echo "FAIL: a slice takes at most two files"
    exit 1
  fi
  netlist=$(realpath -m "${1:-$root/build/scan/3_place_scan.v}")
  chains=$(realpath -m "${2:-${netlist%.v}.chains}")
  out=$root/build/scan/sim/$(basename "${netlist%.v}")
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "$netlist" "$chains" "${kit[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$out"
echo "scan: netlist $netlist"
echo "scan: chains $chains"
if [ $top = 1 ]; then
  echo "scan: slice netlist $slice_netlist"
  echo "scan: slice chains $slice_chains"
fi

# Read a listing's chain lengths in chain order
read_lengths() {
  awk '$1 == "chain" && $3 == "length" {
         if ($2 != count || $4 !~ /^[0-9]+$/ || $4 < 1) {
           print "line " NR " reads \"" $0 "\", expected chain " count + 0 " and its length"
           failed = 1
           exit 1
         }
         print $4
         count++
       }
       END { if (!count && !failed) print "no chain lengths" }' "$1"
}

# Map every threshold flavour onto the kit's models
# The kit ships Verilog for the R cells only. L and SL cells have the same function and pins.
# Verilator also refuses a net that has the name of an instance, which the clock and buffer trees' scripts give
# their nets, so such a net is renamed in the copy.
to_r_cells() {
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" | python3 -c '
import re, sys
text = sys.stdin.read()
instances = set(re.findall(r"^\s*[A-Za-z0-9_]+\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(", text, re.M))
wires = set(re.findall(r"^\s*wire\s+([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M))
for name in sorted(instances & wires):
    text = re.sub(r"(^\s*wire\s+)" + name + r"(\s*;)", r"\g<1>" + name + r"_net\2", text, flags=re.M)
    text = re.sub(r"\(" + name + r"\)", "(" + name + "_net)", text)
sys.stderr.write("scan: %d nets renamed apart from instances\n" % len(instances & wires))
sys.stdout.write(text)
' > "$2"
}

# Take the chain lengths from the stitch listings
# At the top, slice s carries scan_in[8s+15:8s+8], and each of its chains is as long as in the slice listing.
if ! listing=$(read_lengths "$chains") || [[ $listing == no* ]]; then
  echo "FAIL: $chains: ${listing##*$'\n'}"
  exit 1
fi
lengths=($listing)
if [ $top = 1 ]; then
  if ! listing=$(read_lengths "$slice_chains") || [[ $listing == no* ]]; then
    echo "FAIL: $slice_chains: ${listing##*$'\n'}"
    exit 1
  fi
  slice_lengths=($listing)
  if [ ${#lengths[@]} -ne 8 ] || [ ${#slice_lengths[@]} -ne 8 ]; then
    echo "FAIL: both listings must hold 8 chains, read ${#lengths[@]} and ${#slice_lengths[@]}"
    exit 1
  fi
  echo "scan: top chain lengths ${lengths[*]}"
  echo "scan: slice chain lengths ${slice_lengths[*]}"
  for slice in 0 1 2 3; do
    lengths+=("${slice_lengths[@]}")
  done
fi
plusargs=()
for k in "${!lengths[@]}"; do
  plusargs+=("+length$k=${lengths[$k]}")
done

# Break the run on request
if [ $bad = 1 ]; then
  if [ $top = 1 ]; then
    echo "scan: --bad, scan_in[2] and scan_in[21] are crossed"
    plusargs+=(+swap_a=2 +swap_b=21)
  else
    echo "scan: --bad, chain 0 is stated as $((lengths[0] + 1)) flops instead of ${lengths[0]}"
    plusargs[0]="+length0=$((lengths[0] + 1))"
  fi
fi
echo "scan: ${plusargs[*]}"

# Prepare the netlists
if [ $top = 1 ]; then
  bench=scan_shift_top_tb
  to_r_cells "$netlist" "$out/netlist.v"
  to_r_cells "$slice_netlist" "$out/slice.v"
  sources=("$root/tests/scan/$bench.sv" "$root/tests/scan/scan_cells.v" "$out/netlist.v" "$out/slice.v")
else
  bench=scan_shift_tb
  to_r_cells "$netlist" "$out/netlist.v"
  sources=("$root/tests/scan/$bench.sv" "$root/tests/scan/scan_cells.v" "$out/netlist.v")
fi

# Build with Verilator
# The kit's files are read as libraries, so only the cells that the netlist uses are built. Its sequential file is
# left out, and tests/scan/scan_cells.v models the flops and the clock gate instead.
echo "scan: building"
start=$SECONDS
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module $bench -Mdir "$out/obj" -o sim \
    "${sources[@]}" "$root/models/fakeram_256x128.v" "$root/models/fakeregfile_64x64.v" \
    $(printf -- '-v %s ' "${kit[@]}") > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL: build (see $out/build.log)"
  exit 1
fi
echo "scan: built in $((SECONDS - start)) s"

# Shift and judge
log=$out/sim.log
if [ $bad = 1 ]; then
  log=$out/sim_bad.log
fi
start=$SECONDS
if ! "$out/obj/sim" "${plusargs[@]}" | tee "$log"; then
  echo "FAIL: simulation stopped (see $log)"
  exit 1
fi
echo "scan: simulated in $((SECONDS - start)) s"
if ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
  echo "FAIL: scan shift on $netlist"
  exit 1
fi
shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -n 1)
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -n 1)
echo "PASS: scan shift of ${#lengths[@]} chains of $shortest to $longest flops on $netlist"
