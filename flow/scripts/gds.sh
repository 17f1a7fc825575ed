#!/usr/bin/env bash
# Stream the final DEF to GDS
# Usage: gds.sh LEVEL_OUT DESIGN_NAME "extra GDS files"

set -euo pipefail
out=$1
design=$2
extra=${3:-}

# Write the layer technology
# KLayout finds the LEF files relative to the DEF's folder, so the technology is written beside final.def.
echo "gds: technology for $design"
mkdir -p "$out/klayout"
cp "$TECH_LEF" "$out/klayout/tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KLAYOUT_TECH_FILE" \
  --output "$out/klayout/klayout.lyt" \
  --lef-files "$out/klayout/tech.lef" $SC_LEF $ADDITIONAL_LEFS \
  --reference-dir "$out" \
  --map-files $(ls "$FLOW_HOME/platforms/$PLATFORM"/*map 2>/dev/null || true)

# Merge the cells into the block
# The SRAM views of the kit have no layout, so they stay empty cells with their LEF outline. Each hardened block
# stays empty here as well and is merged afterwards by gds_merge.py, because KLayout adds up the shapes of cells
# that two read files both define.
blocks=""
for file in $extra; do
  blocks="$blocks|$("$PYTHON_EXE" -c 'import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); print(l.top_cell().name)' "$file")"
done
export GDS_ALLOW_EMPTY="fake.*$blocks"
merged=$out/final.gds
[ -z "$extra" ] || merged=$out/final_cells.gds
echo "gds: merging $out/final.def"
klayout -zz -rd design_name="$design" \
  -rd in_def="$out/final.def" \
  -rd in_files="$GDS_FILES" \
  -rd seal_file="" \
  -rd out_file="$merged" \
  -rd tech_file="$out/klayout/klayout.lyt" \
  -rd layer_map="${GDS_LAYER_MAP:-}" \
  -r "$FLOW_HOME/util/def2stream.py" > "$out/logs/6_gds.log" 2>&1 || { tail -20 "$out/logs/6_gds.log"; echo "gds: FAIL"; exit 1; }
if grep -q "ERROR\|Error" "$out/logs/6_gds.log"; then
  grep "ERROR\|Error" "$out/logs/6_gds.log" | head
  echo "gds: FAIL"
  exit 1
fi

# Place the hardened blocks' layout into their cells
if [ -n "$extra" ]; then
  "$PYTHON_EXE" "$(dirname "$0")/gds_merge.py" "$merged" "$out/final.gds" $extra >> "$out/logs/6_gds.log" 2>&1 || {
    tail -20 "$out/logs/6_gds.log"; echo "gds: FAIL"; exit 1; }
  grep "^gds_merge:" "$out/logs/6_gds.log"
  rm "$merged"
fi
echo "gds: wrote $out/final.gds"
