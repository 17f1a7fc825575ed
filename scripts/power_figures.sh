#!/usr/bin/env bash
# Workload power figures of the whole block

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/power_figures.sh [--top-odb FILE] [--slice-odb FILE] [--top-spef FILE] [--slice-spef FILE]"
  echo "                                [--out DIR] [--sdc-clocks]"
  echo "       scripts/power_figures.sh --judge FILE"
}

fail() {
  echo "power_figures: FAIL: $*"
  exit 1
}

# Add up the figures and judge the limits
# Each SRAM counts at its power for one access per cycle times the accesses per cycle in the window.
judge_figures() {
  cat "$@" | awk '
  function judge(name, value, limit) {
    verdict = (value <= limit) ? "pass" : "FAIL"
    if (value > limit) failed++
    printf "LIMIT %s %.3f (at most %.2f) %s\n", name, value, limit, verdict
  }
  $1 == "#" && $2 == "parasitics" {
    parasitics = $3
  }
  $1 == "power" {
    stdcell[$2] += $4
    levels[$2]++
    if ($9 < 95) {
      printf "power_figures: %s %s has activity on only %.1f%% of its pins\n", $2, $3, $9
      thin++
    }
  }
  $1 == "sram" {
    if ($5 == "fakeram_256x128") mw = 4.0
    else if ($5 == "fakeregfile_64x64") mw = 1.5
    else unpriced++
    sram[$2] += mw * $7
    enables[$2]++
  }
  END {
    failed = 0
    split("workload idle partial", order, " ")
    for (i = 1; i <= 3; i++) {
      w = order[i]
      if (levels[w] != 5 || enables[w] == 0 || enables[w] != enables["workload"] || stdcell[w] <= 0) {
        printf "power_figures: FAIL: %s has %d of 5 measured levels and %d SRAM enables\n", w, levels[w], enables[w]
        exit 1
      }
    }
    if (unpriced) {
      print "power_figures: FAIL: an SRAM of unknown kind"
      exit 1
    }
    if (thin) {
      print "power_figures: FAIL: activity known on too few pins"
      exit 1
    }
    split("workload idle partial", order, " ")
    split("peak idle partial", label, " ")
    for (i = 1; i <= 3; i++) {
      w = order[i]
      printf "FIGURE %s_mw %.3f\n", label[i], stdcell[w] + sram[w]
      printf "FIGURE %s_stdcell_mw %.3f\n", label[i], stdcell[w]
      printf "FIGURE %s_sram_mw %.3f\n", label[i], sram[w]
    }
    idle_ratio = stdcell["idle"] / stdcell["workload"]
    partial_ratio = (stdcell["partial"] + sram["partial"]) / (stdcell["workload"] + sram["workload"])
    printf "FIGURE idle_ratio %.4f\n", idle_ratio
    printf "FIGURE partial_ratio %.4f\n", partial_ratio
    printf "power_figures: parasitics from %s\n", parasitics
    judge("idle_ratio", idle_ratio, 0.15)
    judge("partial_ratio", partial_ratio, 0.40)
    exit failed ? 1 : 0
  }'
}

# Read the options
top_odb=build/rstore/3_place.odb
slice_odb=build/rstore_slice/3_place.odb
top_spef=""
slice_spef=""
out=build/power
judge=""
keep_clocks=0
while [ $# -gt 0 ]; do
  case $1 in
    --top-odb) top_odb=${2:-}; shift 2 ;;
    --slice-odb) slice_odb=${2:-}; shift 2 ;;
    --top-spef) top_spef=${2:-}; shift 2 ;;
    --slice-spef) slice_spef=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --judge) judge=${2:-}; shift 2 ;;
    --sdc-clocks) keep_clocks=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

# Judge earlier measurements only
if [ -n "$judge" ]; then
  [ -f "$judge" ] || fail "missing $judge"
  judge_figures "$judge" || fail "a figure is missing or a limit is missed"
  echo "power_figures: PASS"
  exit 0
fi

if { [ -z "$top_spef" ] && [ -n "$slice_spef" ]; } || { [ -n "$top_spef" ] && [ -z "$slice_spef" ]; }; then
  fail "give SPEF for both levels or for neither"
fi

# Check the tools and inputs
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models and Liberty cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "$top_odb" "$slice_odb" $top_spef $slice_spef "${kit_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$top_spef" ]; then
  parasitics="SPEF"
else
  parasitics="placement estimates"
fi
mkdir -p "$out/sim" || fail "cannot create $out"
echo "power_figures: top $top_odb"
echo "power_figures: slice $slice_odb"
echo "power_figures: parasitics from ${parasitics}"
started=$SECONDS

# Copy the layouts
# The flow may rewrite its databases during the run, so the netlists and the measurement read one copy.
cp "$top_odb" "$out/rstore.odb" && cp "$slice_odb" "$out/rstore_slice.odb" || fail "cannot copy the databases into $out"

# Write the netlists
echo "power_figures: writing netlists"
for level in rstore rstore_slice; do
  POWER_STEP=netlist POWER_ODB=$out/$level.odb POWER_NETLIST=$out/$level.v \
    openroad -no_init -exit -threads 2 scripts/power_figures.tcl > "$out/netlist_$level.log" 2>&1 \
    || fail "write_verilog of $level (see $out/netlist_$level.log)"
  # Map every threshold flavour onto the kit's models, which exist for the R cells only
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$out/$level.v" > "$out/sim/$level.v"
done

# Build the gate-level bench
# The kit's combinational models are read as libraries. Its flops are table primitives that Verilator cannot read,
# so the scan flops and clock gates come from the scan test's models and the plain flops from tests/power, whose
# models win over any of the same name (MODDUP). Synthesis names cells _N_, so underscore names are traced too.
echo "power_figures: building the gate-level bench"
build_start=$SECONDS
rm -rf "$out/sim/obj"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  --timescale 1ns/1ps --trace-saif --trace-underscore --top-module power_top \
  -Mdir "$out/sim/obj" -o sim -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 -f $root/tests/power/sim.mk" \
  tests/power/power.vlt tests/power/power_top.sv tb/rstore_tb.sv "$out/sim/rstore.v" "$out/sim/rstore_slice.v" \
  models/fakeram_256x128.v models/fakeregfile_64x64.v tests/power/power_cells.v -v tests/scan/scan_cells.v \
  $(printf -- '-v %s ' "${kit_models[@]}") > "$out/sim/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$out/sim/build.log"; fail "bench build (see $out/sim/build.log)"; }
echo "power_figures: built in $((SECONDS - build_start)) s"

# Run each workload
# A full run must pass and gives the window. Two more runs stop at the window's edges with a SAIF trace each, and
# their difference is the window's activity.
period_ns=0.8333
runs_top=""
runs_slice=""
for workload in workload idle partial; do
  log=$out/sim/$workload.log
  echo "power_figures: running $workload"
  run_start=$SECONDS
  "$out/sim/obj/sim" +test=$workload +period_ns=$period_ns > "$log" 2>&1
  last=$(grep -v -E "^(- |FIGURE )" "$log" | grep -v "^\s*$" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || { grep -m 5 "ERROR" "$log"; fail "$workload does not pass on the netlists (see $log)"; }
  from_ns=$(awk -v key="${workload}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  to_ns=$(awk -v key="${workload}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "$workload prints no window"
  echo "power_figures: $workload passes, window $from_ns to $to_ns ns"

  for edge in start end; do
    if [ $edge = start ]; then stop=$from_ns; else stop=$to_ns; fi
    "$out/sim/obj/sim" +test=$workload +period_ns=$period_ns +saif="$out/sim/${workload}_$edge.saif" \
      +stop_ns=$stop > "$out/sim/${workload}_$edge.log" 2>&1 &
  done
  wait
  for edge in start end; do
    grep -q "^power_top: stopped" "$out/sim/${workload}_$edge.log" || fail "$workload did not stop at its $edge"
  done
  python3 tests/power/saif_window.py "$out/sim/${workload}_start.saif" "$out/sim/${workload}_end.saif" \
    "$out/sim/$workload.saif" || fail "window of $workload"
  rm -f "$out/sim/${workload}_start.saif" "$out/sim/${workload}_end.saif"
  echo "power_figures: $workload simulated in $((SECONDS - run_start)) s"

  runs_top+="$workload power_top/bench/dut $out/sim/$workload.saif "
  for slice in 0 1 2 3; do
    runs_slice+="$workload power_top/bench/dut/u_slice$slice $out/sim/$workload.saif "
  done
done

# Measure both levels at the typical corner
# With --sdc-clocks the constraints' clocks stay in, as the clock checks of the measurement must then fail.
echo "power_figures: measuring standard-cell power"
measure_start=$SECONDS
POWER_STEP=measure POWER_ODB=$out/rstore.odb POWER_SDC=flow/sdc/rstore.sdc POWER_SPEF=$top_spef \
  POWER_RUNS="$runs_top" POWER_REPORT=$out/rstore.tsv POWER_KEEP_CLOCKS=$keep_clocks \
  openroad -no_init -exit -threads 2 scripts/power_figures.tcl > "$out/measure_rstore.log" 2>&1 &
top_job=$!
POWER_STEP=measure POWER_ODB=$out/rstore_slice.odb POWER_SDC=flow/sdc/rstore_slice.sdc POWER_SPEF=$slice_spef \
  POWER_RUNS="$runs_slice" POWER_REPORT=$out/rstore_slice.tsv POWER_KEEP_CLOCKS=$keep_clocks \
  openroad -no_init -exit -threads 2 scripts/power_figures.tcl > "$out/measure_rstore_slice.log" 2>&1 &
slice_job=$!
top_status=0
slice_status=0
wait $top_job || top_status=$?
wait $slice_job || slice_status=$?
grep -h -E "^power_figures: (idle .*toggles|slowest|moved|FAIL)" "$out/measure_rstore.log" "$out/measure_rstore_slice.log"
[ $top_status -eq 0 ] || fail "top measurement (see $out/measure_rstore.log)"
[ $slice_status -eq 0 ] || fail "slice measurement (see $out/measure_rstore_slice.log)"
grep -h "^power_figures: .* activity on" "$out/measure_rstore.log" "$out/measure_rstore_slice.log"
echo "power_figures: measured in $((SECONDS - measure_start)) s"

# Judge the measured levels
judge_figures "$out/rstore.tsv" "$out/rstore_slice.tsv" | tee "$out/figures.txt"
verdict=${PIPESTATUS[0]}
echo "power_figures: done in $((SECONDS - started)) s"
if [ "$verdict" -ne 0 ]; then
  fail "a figure is missing or a limit is missed"
fi
echo "power_figures: PASS"
