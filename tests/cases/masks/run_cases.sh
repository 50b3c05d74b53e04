#!/usr/bin/env bash
# ======================================================================
# run_cases.sh    Spoiled copies of a layout through the mask comparison
# ======================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: run_cases.sh OUT_DIR GDS"
  exit 2
fi
OUT=$(realpath -m "$1")
GDS=$(realpath -m "$2")
PYTHON=${PYTHON:-python3}
errors=0

if [ ! -f "$GDS" ]; then
  echo "masks: no layout $GDS"
  exit 1
fi
mkdir -p "$OUT"
rm -f "$OUT"/*.gds "$OUT"/*.log

# ----------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------

"$PYTHON" "$ROOT/tests/cases/masks/spoil_gds.py" "$GDS" "$OUT" || exit 1
head -c 100000 "$GDS" > "$OUT/truncated.gds"

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# expect NAME CANDIDATE STATUS TEXT...: the comparison with the layout
# must exit with STATUS and print every TEXT as a whole line.
expect() {
  local name=$1 candidate=$2 status=$3
  shift 3
  local begin=$SECONDS
  "$PYTHON" "$ROOT/scripts/compare_masks.py" "$GDS" "$candidate" > "$OUT/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "masks: $name exited $got, expected $status"
    errors=$((errors + 1))
    return
  fi
  local text
  for text in "$@"; do
    if ! grep -qxF -- "$text" "$OUT/$name.log"; then
      echo "masks: $name lacks '$text'"
      errors=$((errors + 1))
      return
    fi
  done
  echo "masks: $name as expected (exit $got, $((SECONDS - begin)) s)"
}

expect same "$GDS" 0 \
  "FIGURE layers_differing 0" \
  "compare_masks: PASS, no layer differs"

expect metal "$OUT/metal.gds" 0 \
  "FIGURE layers_differing 1" \
  "FIGURE base_layers_differing 0" \
  "compare_masks: PASS, metal only (M2)"
if ! grep -qE '^20/0 +M2 drawing +metal ' "$OUT/metal.log"; then
  echo "masks: metal does not list 20/0 as a differing metal layer"
  errors=$((errors + 1))
fi

expect base "$OUT/base.gds" 1 \
  "FIGURE layers_differing 1" \
  "FIGURE base_layers_differing 1" \
  "FAIL   base layer 11/0 (Active drawing) differs" \
  "compare_masks: FAIL, 1 base layer differs"

expect unnamed "$OUT/unnamed.gds" 2 \
  "ERROR  layers not in the map: 200/0" \
  "compare_masks: FAIL, input unreadable"

expect truncated "$OUT/truncated.gds" 2 \
  "compare_masks: FAIL, input unreadable"

expect missing "$OUT/absent.gds" 2 \
  "ERROR  no file $OUT/absent.gds" \
  "compare_masks: FAIL, input unreadable"

rm -f "$OUT"/*.gds
if [ "$errors" -ne 0 ]; then
  echo "masks: $errors cases not as expected"
  exit 1
fi
echo "masks: the layout matched itself, moved metal passed and every spoiled case was refused"
