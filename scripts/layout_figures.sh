#!/bin/bash
# Layout figures of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
out=$root/build/figures
mkdir -p "$out"

usage() {
  echo "usage: scripts/layout_figures.sh [--level rstore_slice|rstore]... [--db FILE] [--spef FILE] [--floorplan FILE]" \
    "[--slice-db FILE] [--threads N]"
  exit 2
}

# Read the options
# Without --db each level's placed database is measured; a routed one is named with --db and its SPEF.
levels=()
database=""
spef=""
floorplan=$root/build/rstore_slice/2_1_floorplan.odb
slice_db=$root/build/rstore_slice/3_place.odb
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --level) levels+=("$2"); shift ;;
    --db) database=$(realpath -ms "$2"); shift ;;
    --spef) spef=$(realpath -ms "$2"); shift ;;
    --floorplan) floorplan=$(realpath -ms "$2"); shift ;;
    --slice-db) slice_db=$(realpath -ms "$2"); shift ;;
    --threads) threads=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[ ${#levels[@]} -gt 0 ] || levels=(rstore_slice rstore)
if [ -n "$database" ] && [ ${#levels[@]} -ne 1 ]; then
  echo "layout_figures: name one --level with --db"
  exit 2
fi

status=0
for level in "${levels[@]}"; do
  case $level in
    rstore_slice) config=flow/slice/config.mk ;;
    rstore) config=flow/top/config.mk ;;
    *) usage ;;
  esac
  level_db=${database:-$root/build/$level/3_place.odb}
  for file in "$level_db" $spef; do
    if [ ! -s "$file" ]; then
      echo "layout_figures: FAIL missing $file"
      status=1
      continue 2
    fi
  done

  # Measure through the level's own flow settings
  # LEVEL_OUT points into this script's folder, so the mended Liberty copies and the log stay out of the flow's.
  name=${level}_$(basename "$level_db" .odb)
  log=$out/$name.log
  start=$SECONDS
  FIGURES_DB=$level_db FIGURES_SPEF=$spef FIGURES_FLOORPLAN_DB=$floorplan FIGURES_SLICE_DB=$slice_db \
    make -s -f flow/stage.mk CONFIG=$config LEVEL_OUT="$out/$level" FLOW_THREADS="$threads" \
    STAGE_SCRIPT="$root/scripts/layout_figures.tcl" LOG_NAME="$name" > "$log" 2>&1
  result=$?
  grep -E '^(FIGURE|layout_figures:)' "$log" | tee "$out/$name.txt"
  if [ $result -ne 0 ] || ! grep -q '^layout_figures: every figure within its limit' "$log"; then
    echo "layout_figures: FAIL $level (exit $result), see $log"
    status=1
  fi
  echo "layout_figures: $level took $((SECONDS - start)) s"
done

if [ $status -eq 0 ]; then
  echo "layout_figures: PASS"
else
  echo "layout_figures: FAIL"
fi
exit $status
